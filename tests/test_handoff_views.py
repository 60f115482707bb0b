import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "handoff_views.py"
DESIGN = "blk"
LAUNCH = {"slow": 450.0, "typical": 330.0, "fast": 260.0}
VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}


def gds_record(record, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HH", len(payload) + 4, record) + payload


def gds(top, child="leaf"):
    data = gds_record(0x0002, struct.pack(">h", 600)) + gds_record(0x0102, b"\0" * 24)
    data += gds_record(0x0206, b"lib") + gds_record(0x0305, b"\0" * 16)
    for name, reference in ((child, None), (top, child)):
        data += gds_record(0x0502, b"\0" * 24) + gds_record(0x0606, name.encode())
        if reference:
            data += gds_record(0x0A00) + gds_record(0x1206, reference.encode()) + gds_record(0x1100)
        data += gds_record(0x0700)
    return data + gds_record(0x0400)


def liberty(corner, pins):
    text = ["library (%s_%s) {" % (DESIGN, corner), "  nom_voltage : %.2f;" % VOLTS[corner],
            '  cell ("%s") {' % DESIGN]
    for name, direction in pins:
        text.append('    pin("%s") {' % name)
        text.append("      direction : %s;" % direction)
        if direction == "output":
            text.append('      timing() {\n        related_pin : "clk";\n        timing_type : rising_edge;')
            text.append('        cell_rise(t) {\n values("%.1f,%.1f");\n        }' % (LAUNCH[corner], LAUNCH[corner] + 10))
            text.append("      }")
        text.append("    }")
    text += ["  }", "}"]
    return "\n".join(text) + "\n"


@pytest.fixture
def handoff(tmp_path):
    pins = [("clk", "input"), ("d[1]", "input"), ("d[0]", "input"), ("q", "output")]
    (tmp_path / ("%s.lef" % DESIGN)).write_text(
        "MACRO %s\n  SIZE 10.0 BY 20.0 ;\n" % DESIGN
        + "".join("  PIN %s\n    DIRECTION %s ;\n  END %s\n" % (n, d.upper(), n) for n, d in pins)
        + "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
        + "END %s\n" % DESIGN)
    (tmp_path / ("%s.def" % DESIGN)).write_text(
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 20000 ) ;\nPINS %d ;\n" % len(pins)
        + "".join("- %s + NET %s + DIRECTION %s ;\n" % (n, n, d.upper()) for n, d in pins)
        + "END PINS\n")
    (tmp_path / ("%s.v" % DESIGN)).write_text(
        "module %s (clk, d, q);\n input clk;\n input [1:0] d;\n output q;\nendmodule\n" % DESIGN)
    for corner in LAUNCH:
        (tmp_path / ("%s_%s.lib" % (DESIGN, corner))).write_text(liberty(corner, pins))
        (tmp_path / ("%s_%s.spef" % (DESIGN, corner))).write_text('*DESIGN "%s"\n*D_NET q 1.0\n*END\n' % DESIGN)
    for mode in ("func", "shift"):
        (tmp_path / ("%s_%s.sdc" % (DESIGN, mode))).write_text("create_clock -name clk -period 1000 [get_ports clk]\n")
    (tmp_path / ("%s.gds" % DESIGN)).write_bytes(gds(DESIGN))
    for name in ("d2d_phy.lef", "d2d_phy_ss.lib", "d2d_phy_tt.lib", "d2d_phy_ff.lib"):
        shutil.copy(ROOT / "views" / name, tmp_path / name)
    return tmp_path


def run(directory):
    result = subprocess.run([sys.executable, str(CHECK), "--dir", str(directory), "--design", DESIGN],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_views_pass(handoff):
    code, output = run(handoff)
    assert code == 0, output
    assert output.strip().splitlines()[-1].startswith("handoff_views: PASS")


def test_fast_view_with_slow_delays_fails(handoff):
    # several corners loaded in one session give the fast view the slow clock-to-output
    slow = (handoff / ("%s_slow.lib" % DESIGN)).read_text()
    (handoff / ("%s_fast.lib" % DESIGN)).write_text(slow.replace("_slow", "_fast").replace("0.63", "0.77"))
    code, output = run(handoff)
    assert code == 1 and "not ordered" in output, output


def test_pin_missing_from_abstract_fails(handoff):
    lef = handoff / ("%s.lef" % DESIGN)
    lef.write_text(lef.read_text().replace("  PIN q\n    DIRECTION OUTPUT ;\n  END q\n", ""))
    code, output = run(handoff)
    assert code == 1 and "pin q is in only one" in output, output


def test_wrong_gds_top_fails(handoff):
    (handoff / ("%s.gds" % DESIGN)).write_bytes(gds("other"))
    code, output = run(handoff)
    assert code == 1 and "GDS top cells" in output, output


def test_missing_corner_fails(handoff):
    (handoff / ("%s_typical.spef" % DESIGN)).unlink()
    code, output = run(handoff)
    assert code == 1 and "missing or empty view" in output, output


def test_changed_phy_view_fails(handoff):
    lib = handoff / "d2d_phy_ff.lib"
    lib.write_text(lib.read_text() + "\n")
    code, output = run(handoff)
    assert code == 1 and "differs from the committed one" in output, output
