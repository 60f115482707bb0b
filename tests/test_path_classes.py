import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "path_classes.py"
CASE = ROOT / "tests" / "cases" / "path_classes_before_repair.txt"


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_endpoints_before_repair_are_classed():
    code, output = run(CASE)
    assert code == 0, output
    assert "WNS -46.8 ps, TNS -943.6 ps, 32 failing endpoints" in output
    table = output.split("worst path of each class")[0]
    rows = {" ".join(line.split()[:2]): line.split() for line in table.splitlines()
            if line.startswith(("north port", "unit u_tx_packer"))}
    assert rows["north port"][2:5] == ["31", "31", "-46.8"]
    assert rows["unit u_tx_packer"][2:5] == ["1", "1", "-1.4"]


def test_cut_file_fails(tmp_path):
    cut = tmp_path / "cut.txt"
    cut.write_text("\n".join(CASE.read_text().splitlines()[:20]) + "\n")
    code, output = run(cut)
    assert code == 1 and "no design or end line" in output


def test_dropped_endpoint_fails(tmp_path):
    lines = CASE.read_text().splitlines()
    dropped = tmp_path / "dropped.txt"
    dropped.write_text("\n".join(lines[:6] + lines[7:]) + "\n")
    code, output = run(dropped)
    assert code == 1 and "the end line counts 32 endpoints, the file holds 31" in output


def test_bad_slack_fails(tmp_path):
    lines = CASE.read_text().splitlines()
    lines[5] = lines[5].replace("-46.8", "-46.8x", 1)
    bad = tmp_path / "bad.txt"
    bad.write_text("\n".join(lines) + "\n")
    code, output = run(bad)
    assert code == 1 and "'-46.8x' is not a number" in output


def test_slack_printed_as_threshold_passes(tmp_path):
    lines = CASE.read_text().splitlines()
    assert lines[36].startswith("-1.4\tu_tx_packer.credit_busy")
    lines[36] = lines[36].replace("-1.4", "0.0", 1)
    rounded = tmp_path / "rounded.txt"
    rounded.write_text("\n".join(lines) + "\n")
    code, output = run(rounded)
    assert code == 0, output
    assert "32 endpoints under 0.0 ps" in output


def test_slack_above_threshold_fails(tmp_path):
    lines = CASE.read_text().splitlines()
    lines[36] = lines[36].replace("-1.4", "0.1", 1)
    above = tmp_path / "above.txt"
    above.write_text("\n".join(lines) + "\n")
    code, output = run(above)
    assert code == 1 and "u_tx_packer.credit_busy$_SDFF_PP0_/D has slack 0.1 above the threshold" in output
