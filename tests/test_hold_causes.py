import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "hold_causes.py"
CASE = ROOT / "tests" / "cases" / "hold_causes"
VIEWS = ["func_fast", "func_slow", "shift_fast", "shift_slow", "func_fast_nominal"]


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder)
    return folder


def arguments(folder, power=True, views=VIEWS, baseline=False):
    result = ["--nets", folder / "nets.txt", "--cells", folder / "cells.txt", "--instances", folder / "instances.txt",
              "--all", f"func_fast={folder / 'func_fast_all.tsv'}", "--added", f"cts={folder / 'cts.txt'}",
              "--added", f"grt={folder / 'cells.txt'}", "--margin", "15", "--tightening", "30", "--setup-watch", "167",
              "--label", "the test case", "--out", folder / "hold_causes.txt", "--buffers-out", folder / "buffers.tsv"]
    for view in views:
        result += ["--timing", f"{view}={folder / (view + '.tsv')}"]
    if power:
        result += ["--power", folder / "instances.json", "--power-report", folder / "power_window.txt"]
    if baseline:
        result += ["--baseline", folder / "buffers_before.tsv"]
    return [str(item) for item in result]


def run(options):
    result = subprocess.run([sys.executable, str(SCRIPT)] + options, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def listing(folder):
    lines = (folder / "buffers.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    return {fields[0]: dict(zip(header, fields)) for fields in (line.split("\t") for line in lines[1:])}


def row(text, heading, label):
    table = text.split(heading, 1)[1].split("\n\n", 2)[1]
    found = [line[len(label):].split() for line in table.splitlines()[2:] if line.startswith(label + "  ")]
    assert len(found) == 1, f"no single row {label} under {heading}"
    return found[0]


def test_buffers_get_group_cause_and_view(case):
    code, output = run(arguments(case, baseline=True))
    assert code == 0, output
    assert "6 hold buffers of the test case in 4 causes, 1.150 mW at the workload" in output
    buffers = listing(case)
    expected = {
        "hold1": ("scan path, across leaves", "scan hop, capture later than launch", "func_fast", "different gated branches"),
        "hold2": ("memory pins", "memory pins, library hold", "func_fast", "one leaf"),
        "hold3": ("input ports to registers", "north inputs, for the shift budget", "shift_fast", "from a port"),
        "hold4": ("input ports to registers", "north inputs, for the shift budget", "shift_fast", "from a port"),
        "hold5": ("registers to output ports", "north outputs against fwd_clk", "func_fast", "to a port"),
        "hold6": ("memory pins", "memory pins, library hold", "func_fast", "one leaf"),
    }
    for name, (group, cause, binding, relation) in expected.items():
        entry = buffers[name]
        assert (entry["group"], entry["cause"], entry["binding"], entry["relation"]) == (group, cause, binding, relation)
    assert buffers["hold1"]["need_fast"] == "21.00" and buffers["hold3"]["need_shift"] == "30.00"
    assert buffers["hold1"]["launch_gate"] == "u_gate_a.u_icg" and buffers["hold1"]["capture_gate"] == "u_gate_b.u_icg"

    text = (case / "hold_causes.txt").read_text()
    assert "view that needs most padding: func_fast 4, shift_fast 2; no constrained path: 0" in text
    heading = "them, with the count of buffers on paths under 167 ps"
    assert row(text, heading, "memory pins, library hold") == ["2", "2", "0", "0.1", "0.400", "1", "1", "120.0", "2"]
    assert row(text, heading, "north inputs, for the shift budget") == ["2", "0", "2", "0.1", "0.600", "1", "0", "300.0", "0"]
    assert row(text, "buffers_before.tsv, by group and cause", "total") == ["3", "6", "+3", "0.480", "1.150"]


def test_without_power_no_figure_is_shown(case):
    code, output = run(arguments(case, power=False))
    assert code == 0, output
    text = (case / "hold_causes.txt").read_text()
    assert text.startswith("hold buffers of the test case: 6, 0.4 um2, power not measured\n")
    assert row(text, "shift need is the larger need of the shift views on the same path", "total") == ["6", "-"]
    assert {entry["mW"] for entry in listing(case).values()} == {"-"}


def test_bad_number_fails(case):
    table = case / "func_slow.tsv"
    table.write_text(table.read_text().replace("120.00", "120.0x", 1))
    code, output = run(arguments(case))
    assert code == 1 and "func_slow.tsv line 3 holds a value that is not a number" in output


def test_missing_buffer_fails(case):
    table = case / "shift_fast.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("hold5\t")))
    code, output = run(arguments(case))
    assert code == 1 and "timing table shift_fast lists 0 buffers that are not hold buffers and misses 1" in output


def test_missing_view_fails(case):
    code, output = run(arguments(case, views=[view for view in VIEWS if view != "shift_slow"]))
    assert code == 1 and "no timing table shift_slow" in output


def test_missing_table_fails(case):
    (case / "func_fast.tsv").unlink()
    code, output = run(arguments(case))
    assert code == 1 and "no timing table" in output and "func_fast.tsv" in output


def test_power_of_another_layout_fails(case):
    power = case / "instances.json"
    power.write_text(power.read_text().replace('"u_e.q_reg"', '"u_f.q_reg"'))
    code, output = run(arguments(case))
    assert code == 1 and "is not of this layout: 1 of its instances are not in" in output


def test_power_report_of_other_figures_fails(case):
    report = case / "power_window.txt"
    report.write_text(report.read_text().replace("5.350", "5.450"))
    code, output = run(arguments(case))
    assert code == 1 and "add up to 5.350 mW" in output and "gives 5.450 mW" in output


def test_cut_connectivity_fails(case):
    nets = case / "nets.txt"
    nets.write_text(nets.read_text() + "pin\thold9\tA\n")
    code, output = run(arguments(case))
    assert code == 1 and "has a line that is not of kind, owner, pin, direction and net" in output


def test_cut_baseline_fails(case):
    baseline = case / "buffers_before.tsv"
    lines = baseline.read_text().splitlines()
    lines[2] = "\t".join(lines[2].split("\t")[:5])
    baseline.write_text("\n".join(lines) + "\n")
    code, output = run(arguments(case, baseline=True))
    assert code == 1 and "buffers_before.tsv line 3 has 5 fields, not 16" in output
