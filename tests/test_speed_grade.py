import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "speed_grade.py"
SDC = ROOT / "constraints" / "func.sdc"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_periods_of_both_grades():
    assert run("--sdc", SDC, "--grade", "1000", "--period-ns") == (0, "1\n")
    assert run("--sdc", SDC, "--grade", "1200", "--period-ns") == (0, "0.833\n")


def test_design_files_follow_the_constraints():
    code, output = run("--sdc", SDC, "--grade", "1000", "--design", "design.json", "--compare", "design.json")
    assert code == 0, output
    code, output = run("--sdc", SDC, "--grade", "1200", "--design", "design.json",
                       "--compare", "designs/d2d_adapter_1200.json")
    assert code == 0, output


def test_unknown_grade_fails():
    code, output = run("--sdc", SDC, "--grade", "1100", "--period-ns")
    assert code == 1 and "grade 1100 is not in the table" in output


def test_stale_design_file_fails(tmp_path):
    stale = tmp_path / "stale.json"
    stale.write_text((ROOT / "designs" / "d2d_adapter_1200.json").read_text().replace("0.833", "0.8"))
    code, output = run("--sdc", SDC, "--grade", "1200", "--design", "design.json", "--compare", stale)
    assert code == 1 and "differs from design.json" in output


def test_constraints_without_one_table_fail(tmp_path):
    twice = tmp_path / "twice.sdc"
    line = next(text for text in SDC.read_text().splitlines() if text.startswith("set link_period "))
    twice.write_text(line + "\n" + line + "\n")
    code, output = run("--sdc", twice, "--grade", "1200", "--period-ns")
    assert code == 1 and "2 speed grade tables" in output
    odd = tmp_path / "odd.sdc"
    odd.write_text(line.replace("1200 833", "1200") + "\n")
    code, output = run("--sdc", odd, "--grade", "1000", "--period-ns")
    assert code == 1 and "not grade and period pairs" in output
