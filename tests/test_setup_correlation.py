import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "setup_correlation.py"
CASE = ROOT / "tests" / "cases" / "setup_correlation"


def run(final, stage, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--final", str(final), "--stage", f"grt={stage}",
                             "--allowance", "10", *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rows(output, heading):
    table = output.split(heading)[1].split("\n\n")[0]
    return {" ".join(line.split()[:-4]): line.split()[-4:] for line in table.splitlines()[2:]}


def edited(tmp_path, name, change):
    lines = (CASE / f"{name}.txt").read_text().splitlines()
    lines = change(lines)
    path = tmp_path / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def replace_line(start, old, new):
    def change(lines):
        matches = [index for index, line in enumerate(lines) if line.startswith(start)]
        assert len(matches) == 1
        lines[matches[0]] = lines[matches[0]].replace(old, new, 1)
        return lines
    return change


def test_case_is_matched():
    code, output = run(CASE / "final.txt", CASE / "grt.txt")
    assert code == 0, output
    assert "10 endpoints under 200.0 ps on either database (9 at the stage, 9 on the final layout)" in output
    assert "u_reset_sync" not in output
    classes = rows(output, "final less stage slack by path class, ps")
    assert classes["all"] == ["10", "-3.8", "-23.7", "-23.8"]
    assert classes["north port"] == ["4", "-16.6", "-23.8", "-23.8"]
    assert classes["memory"] == ["1", "-10.4", "-10.4", "-10.4"]
    losers = output.split("lose most from the stage to the final layout")[1].splitlines()[2:5]
    assert losers[0].split()[:8] == ["u_tx_ingress.input_data[96]$_DFFE_PP_/D", "north", "port", "71.6", "47.8",
                                     "-23.8", "5.8", "-26.9"]
    assert losers[0].endswith("1 joined, 0 resized, 0 loaded")
    assert losers[1].split()[0] == "rx_data[20]"
    aims = output.split("ends under the target now")[1].splitlines()[1:3]
    assert [line.split() for line in aims] == [["0.0", "23.8", "23.7", "0"], ["10.0", "33.8", "33.7", "0"]]


def test_slack_printed_as_threshold_passes(tmp_path):
    stage = edited(tmp_path, "grt", replace_line("threshold", "1000.0", "743.6"))
    code, output = run(CASE / "final.txt", stage)
    assert code == 0, output


BAD_INPUTS = {
    "cut": ("final", lambda lines: lines[:-2], "no design or end line, so the file was cut short"),
    "bad slack": ("final", replace_line("47.8\t", "47.8", "47.8x"), "'47.8x' is not a number"),
    "bad cell": ("grt", replace_line("23.9\t", "SDFHx1_ASAP7_75t_R:", "SDFHx1_ASAP7_75t_R "),
                 "is not instance:master:fanout"),
    "dropped endpoint": ("final", lambda lines: [line.replace("end\t11", "end\t10") for line in lines
                                                 if not line.startswith("170.2\trx_data[20]")],
                         "lacks 1 endpoints under 200.0 ps on the other database, such as rx_data[20]"),
    "count": ("grt", replace_line("end", "11", "12"), "the end line counts 12 endpoints, the file holds 11"),
    "above threshold": ("grt", replace_line("threshold", "1000.0", "743.5"),
                        "u_reset_sync.sample$_DFF_P_/D has slack 743.6 above the threshold"),
    "extra line": ("final", lambda lines: lines + ["end\t11"], "text after the end line"),
    "estimated final": ("final", replace_line("parasitics", "extracted", "global_routing"),
                        "not extracted ones"),
}


@pytest.mark.parametrize("name", BAD_INPUTS)
def test_bad_input_fails(tmp_path, name):
    side, change, message = BAD_INPUTS[name]
    files = {"final": CASE / "final.txt", "grt": CASE / "grt.txt"}
    files[side] = edited(tmp_path, side, change)
    code, output = run(files["final"], files["grt"])
    assert code == 1 and output.startswith("setup_correlation: FAIL") and message in output, output


def test_window_over_the_listing_fails():
    code, output = run(CASE / "final.txt", CASE / "grt.txt", "--window", "1200")
    assert code == 1 and "does not cover the 1200.0 ps window" in output


def test_missing_file_fails(tmp_path):
    code, output = run(CASE / "final.txt", tmp_path / "grt.txt")
    assert code == 1 and "setup_correlation: FAIL" in output and "No such file" in output
