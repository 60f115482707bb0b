import csv
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "handoff_views.py"
DESIGN = "blk"
CORNERS = ["slow", "typical", "fast"]
LAUNCH = {"slow": 450.0, "typical": 330.0, "fast": 260.0}
VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
COMMIT = "0123456789abcdef0123456789abcdef01234567"
GRADES = {"1000": 1000, "1200": 833}

# The readers run on a small block built from the kit's cells, so the test needs the kit and the
# readers, and fails without them.
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GDS_PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

PINS = [("clk", "input"), ("d[1]", "input"), ("d[0]", "input"), ("q", "output")]

NETLIST = """module blk (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_R u_and (.A(d[0]), .B(d[1]), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R u_inv (.A(n2), .Y(q));
endmodule
"""

SPEF_NETS = [
    ("clk", ["*P clk I", "*I u_reg:CLK I"]),
    ("d[0]", ["*P d[0] I", "*I u_and:A I"]),
    ("d[1]", ["*P d[1] I", "*I u_and:B I"]),
    ("n1", ["*I u_and:Y O", "*I u_reg:D I"]),
    ("n2", ["*I u_reg:QN O", "*I u_inv:A I"]),
    ("q", ["*I u_inv:Y O", "*P q O"]),
]

SDC = """create_clock -name clk -period %s [get_ports clk]
set_input_delay -clock clk -max %s [get_ports {d[*]}]
set_input_delay -clock clk -min 0 [get_ports {d[*]}]
set_output_delay -clock clk 100 [get_ports q]
"""

GDS_WRITER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
leaf = layout.create_cell("leaf")
leaf.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 10000, 20000))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans()))
layout.write(sys.argv[1])
"""


def kit_libs(corner):
    code = KIT_CORNERS[corner]
    folder = PLATFORM / "lib" / "NLDM"
    return [folder / ("asap7sc7p5t_SIMPLE_RVT_%s_nldm_211120.lib.gz" % code),
            folder / ("asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz" % code),
            folder / ("asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib" % code)]


def liberty(corner):
    text = ["library (%s_%s) {" % (DESIGN, corner),
            "  delay_model : table_lookup;",
            '  time_unit : "1ps";',
            '  voltage_unit : "1V";',
            '  current_unit : "1mA";',
            "  capacitive_load_unit (1,fF);",
            '  pulling_resistance_unit : "1kohm";',
            "  nom_process : 1.0;",
            "  nom_temperature : 25.0;",
            "  nom_voltage : %.2f;" % VOLTS[corner],
            "  lu_table_template (load) {",
            "    variable_1 : total_output_net_capacitance;",
            '    index_1 ("1, 10");',
            "  }",
            "  type (d_bus) {",
            "    base_type : array;",
            "    data_type : bit;",
            "    bit_width : 2;",
            "    bit_from : 1;",
            "    bit_to : 0;",
            "  }",
            '  cell ("%s") {' % DESIGN,
            '    pin ("clk") {',
            "      direction : input;",
            "      clock : true;",
            "      capacitance : 0.5;",
            "    }",
            '    bus ("d") {',
            "      bus_type : d_bus;",
            "      direction : input;",
            '      pin ("d[1]") {',
            "        direction : input;",
            "        capacitance : 0.5;",
            "      }",
            '      pin ("d[0]") {',
            "        direction : input;",
            "        capacitance : 0.5;",
            "      }",
            "    }",
            '    pin ("q") {',
            "      direction : output;",
            "      timing () {",
            '        related_pin : "clk";',
            "        timing_type : rising_edge;"]
    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        value = LAUNCH[corner] if table.startswith("cell") else 20.0
        text.append('        %s (load) {\n          values ("%.1f, %.1f");\n        }' % (table, value, value + 10))
    text += ["      }", "    }", "  }", "}"]
    return "\n".join(text) + "\n"


def lef():
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
            "MACRO %s" % DESIGN, "  CLASS BLOCK ;", "  FOREIGN %s 0 0 ;" % DESIGN, "  ORIGIN 0 0 ;",
            "  SIZE 10.0 BY 20.0 ;"]
    for index, (name, direction) in enumerate(PINS):
        text += ["  PIN %s" % name, "    DIRECTION %s ;" % direction.upper(), "    USE SIGNAL ;", "    PORT",
                 "      LAYER M4 ;", "        RECT %.3f 19.9 %.3f 20.0 ;" % (1 + index, 1.1 + index), "    END",
                 "  END %s" % name]
    text += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER M4 ;",
             "        RECT 0 0 10.0 0.1 ;", "    END", "  END VDD", "END %s" % DESIGN, "", "END LIBRARY"]
    return "\n".join(text) + "\n"


def spef():
    text = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"%s\"" % DESIGN, "*DATE \"\"", "*VENDOR \"\"",
            "*PROGRAM \"\"", "*VERSION \"\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
            "*L_UNIT 1 UH", "", "*PORTS"]
    text += ["%s %s" % (name, "I" if direction == "input" else "O") for name, direction in PINS]
    for name, connections in SPEF_NETS:
        text += ["", "*D_NET %s 0.2" % name, "*CONN"] + connections
        nodes = [connection.split()[1] for connection in connections]
        text += ["*CAP", "1 %s:1 0.2" % name, "*RES"]
        text += ["%d %s %s:1 0.01" % (index, node, name) for index, node in enumerate(nodes, start=1)]
        text += ["*END"]
    return "\n".join(text) + "\n"


def write_gds(path, top):
    subprocess.run([GDS_PYTHON, "-c", GDS_WRITER, str(path), top], check=True)


def write_manifest(directory, rows):
    with (directory / "manifest.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "kind", "corner", "mode", "grade", "commit", "run"])
        for row in rows:
            writer.writerow(list(row) + [COMMIT, "test/6_final.odb"])


@pytest.fixture
def handoff(tmp_path):
    rows = []

    def add(name, kind, corner="", mode="", grade=""):
        rows.append((name, kind, corner, mode, grade))

    (tmp_path / ("%s.lef" % DESIGN)).write_text(lef())
    add("%s.lef" % DESIGN, "lef")
    (tmp_path / ("%s.def" % DESIGN)).write_text(
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 20000 ) ;\nPINS %d ;\n" % len(PINS)
        + "".join("- %s + NET %s + DIRECTION %s ;\n" % (n, n, d.upper()) for n, d in PINS)
        + "END PINS\n")
    add("%s.def" % DESIGN, "def")
    (tmp_path / ("%s.v" % DESIGN)).write_text(NETLIST)
    add("%s.v" % DESIGN, "netlist")
    write_gds(tmp_path / ("%s.gds" % DESIGN), DESIGN)
    add("%s.gds" % DESIGN, "gds")
    for grade, period in GRADES.items():
        (tmp_path / ("%s_%s_func.sdc" % (DESIGN, grade))).write_text(SDC % (period, 400))
        add("%s_%s_func.sdc" % (DESIGN, grade), "sdc", mode="func", grade=grade)
    for corner in CORNERS:
        (tmp_path / ("%s_%s.lib" % (DESIGN, corner))).write_text(liberty(corner))
        add("%s_%s.lib" % (DESIGN, corner), "liberty", corner)
        (tmp_path / ("%s_%s.spef" % (DESIGN, corner))).write_text(spef())
        add("%s_%s.spef" % (DESIGN, corner), "spef", corner)
        (tmp_path / ("%s_shift_%s.sdc" % (DESIGN, corner))).write_text(SDC % (10000, 4000 + LAUNCH[corner]))
        add("%s_shift_%s.sdc" % (DESIGN, corner), "sdc", corner, "shift")
        for grade, period in GRADES.items():
            (tmp_path / ("%s_%s_%s_phy_pins.rpt" % (DESIGN, grade, corner))).write_text(
                "u_phy/tx_valid (d2d_phy)              %.2f  645.32  %.2f (MET)\n" % (period - 87.46, period - 732.78))
            add("%s_%s_%s_phy_pins.rpt" % (DESIGN, grade, corner), "report", corner, "func", grade)
    shutil.copy(ROOT / "views" / "d2d_phy.lef", tmp_path)
    add("d2d_phy.lef", "phy lef")
    for name, corner in (("d2d_phy_ss.lib", "slow"), ("d2d_phy_tt.lib", "typical"), ("d2d_phy_ff.lib", "fast")):
        shutil.copy(ROOT / "views" / name, tmp_path)
        add(name, "phy liberty", corner)
    write_manifest(tmp_path, rows)
    return tmp_path


def run(directory, openroad="openroad", grades=tuple(GRADES)):
    command = [sys.executable, str(CHECK), "--dir", str(directory), "--design", DESIGN,
               "--openroad", openroad, "--gds-python", GDS_PYTHON, "--threads", "4"]
    for grade in grades:
        command += ["--grade", grade]
    for path in KIT_LEFS:
        command += ["--lef", str(path)]
    for corner in CORNERS:
        for path in kit_libs(corner):
            command += ["--lib", "%s=%s" % (corner, path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_views_pass(handoff):
    code, output = run(handoff)
    assert code == 0, output
    assert output.strip().splitlines()[-1].startswith("handoff_views: PASS")
    for corner in CORNERS:
        assert "reader shift at %s: setup" % corner in output, output
        for grade, period in GRADES.items():
            assert "reader func %s MHz at %s: setup" % (grade, corner) in output, output
            assert "MHz at %s: setup" % corner in output and "clocks at %d.0 ps" % period in output, output
    assert "GDS read, top cell blk" in output, output


def test_fast_view_with_slow_delays_fails(handoff):
    # several corners loaded in one session give the fast view the slow clock-to-output
    slow = (handoff / ("%s_slow.lib" % DESIGN)).read_text()
    (handoff / ("%s_fast.lib" % DESIGN)).write_text(slow.replace("_slow", "_fast").replace("0.63", "0.77"))
    code, output = run(handoff)
    assert code == 1 and "not ordered" in output, output


def test_pin_missing_from_abstract_fails(handoff):
    view = handoff / ("%s.lef" % DESIGN)
    text = view.read_text()
    start = text.index("  PIN q\n")
    view.write_text(text[:start] + text[text.index("  END q\n") + len("  END q\n"):])
    code, output = run(handoff)
    assert code == 1 and "pin q is in only one" in output, output


def test_wrong_gds_top_fails(handoff):
    write_gds(handoff / ("%s.gds" % DESIGN), "other")
    code, output = run(handoff)
    assert code == 1 and "GDS top cells" in output, output


def test_truncated_gds_fails(handoff):
    view = handoff / ("%s.gds" % DESIGN)
    view.write_bytes(view.read_bytes()[:100])
    code, output = run(handoff)
    assert code == 1 and "klayout cannot read" in output, output


def test_missing_view_fails(handoff):
    (handoff / ("%s_typical.spef" % DESIGN)).unlink()
    code, output = run(handoff)
    assert code == 1 and "missing or empty view" in output, output


def test_unlisted_file_fails(handoff):
    (handoff / ("%s_shift.sdc" % DESIGN)).write_text(SDC % (10000, 4000))
    code, output = run(handoff)
    assert code == 1 and "unlisted file" in output, output


def test_manifest_without_corner_view_fails(handoff):
    manifest = handoff / "manifest.csv"
    lines = manifest.read_text().splitlines(keepends=True)
    manifest.write_text("".join(line for line in lines if not line.startswith("%s_fast.lib," % DESIGN)))
    code, output = run(handoff)
    assert code == 1 and "unlisted file" in output and "liberty views at fast" in output, output


def test_manifest_with_bad_commit_fails(handoff):
    manifest = handoff / "manifest.csv"
    manifest.write_text(manifest.read_text().replace(COMMIT, "HEAD", 1))
    code, output = run(handoff)
    assert code == 1 and "is not a full commit name" in output, output


def test_missing_manifest_fails(handoff):
    (handoff / "manifest.csv").unlink()
    code, output = run(handoff)
    assert code == 1 and "missing manifest" in output, output


def test_truncated_liberty_fails(handoff):
    view = handoff / ("%s_typical.lib" % DESIGN)
    text = view.read_text()
    view.write_text(text[:len(text) // 2])
    code, output = run(handoff)
    assert code == 1 and "unreadable view" in output, output


def test_liberty_that_only_the_parser_reads_fails(handoff):
    # balanced groups, but an attribute without its colon, which the timer refuses
    view = handoff / ("%s_fast.lib" % DESIGN)
    view.write_text(view.read_text().replace("nom_process : 1.0;", "nom_process 1.0;"))
    code, output = run(handoff)
    assert code == 1 and "abstract (liberty)" in output, output


def test_constraints_sourcing_a_missing_file_fail(handoff):
    view = handoff / ("%s_shift_slow.sdc" % DESIGN)
    view.write_text("source /no/such/folder/sdc.tcl\n" + view.read_text())
    code, output = run(handoff)
    assert code == 1 and "sources another file" in output and "shift_slow (sdc)" in output, output


def test_constraints_with_the_helper_fail(handoff):
    view = handoff / ("%s_shift_typical.sdc" % DESIGN)
    view.write_text(view.read_text().replace("-clock clk -max", "{*}[at_mean_arrival clk] -max"))
    code, output = run(handoff)
    assert code == 1 and "calls at_mean_arrival" in output and "shift_typical (sdc)" in output, output


def test_constraint_matching_nothing_fails(handoff):
    view = handoff / ("%s_1200_func.sdc" % DESIGN)
    view.write_text(view.read_text() + "set_load 2.0 [get_ports no_such_port]\n")
    code, output = run(handoff)
    assert code == 1 and "func_1200_slow (sdc)" in output and "func_1000_slow (sdc)" not in output, output


def test_grade_without_functional_constraints_fails(handoff):
    (handoff / ("%s_1200_func.sdc" % DESIGN)).unlink()
    manifest = handoff / "manifest.csv"
    lines = manifest.read_text().splitlines(keepends=True)
    manifest.write_text("".join(line for line in lines if not line.startswith("%s_1200_func.sdc," % DESIGN)))
    code, output = run(handoff)
    assert code == 1 and "0 func constraints for slow at the 1200 MHz grade" in output, output


def test_grade_with_the_other_grades_period_fails(handoff):
    # the 1.2 GHz file written from the 1.0 GHz grade's constraints
    shutil.copy(handoff / ("%s_1000_func.sdc" % DESIGN), handoff / ("%s_1200_func.sdc" % DESIGN))
    code, output = run(handoff)
    assert code == 1, output
    for corner in CORNERS:
        assert "func_1200_%s: the 1200 MHz grade's constraints clock clk at 1000.0 ps, not at 833.3 ps" % corner \
            in output, output
    assert "func_1000_slow: the" not in output, output


def test_grade_missing_from_the_views_fails(handoff):
    code, output = run(handoff, grades=("1000", "1200", "1400"))
    assert code == 1 and "unknown speed grade" not in output, output
    assert "0 func constraints for fast at the 1400 MHz grade" in output, output
    assert "0 report views at fast for the 1400 MHz grade" in output, output


def test_constraints_reading_the_environment_fail(handoff):
    view = handoff / ("%s_1000_func.sdc" % DESIGN)
    view.write_text(view.read_text().replace("-period 1000", "-period [dict get {1000 1000 1200 833} $::env(SPEED_GRADE)]"))
    code, output = run(handoff)
    assert code == 1 and "reads an environment variable" in output, output


def test_no_grade_given_fails(handoff):
    code, output = run(handoff, grades=())
    assert code == 1 and "no speed grade given" in output, output


def test_parasitics_of_another_netlist_fail(handoff):
    view = handoff / ("%s_typical.spef" % DESIGN)
    view.write_text(view.read_text().replace("u_and:Y", "u_gone:Y"))
    code, output = run(handoff)
    assert code == 1 and "func_1000_typical (spef)" in output and "shift_typical (spef)" in output, output


def test_parasitics_missing_a_net_fail(handoff):
    for corner in CORNERS:
        view = handoff / ("%s_%s.spef" % (DESIGN, corner))
        text = view.read_text()
        start = text.index("*D_NET n1")
        view.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    code, output = run(handoff)
    assert code == 1 and "1 loaded nets without parasitics" in output, output


def test_netlist_with_unknown_cell_fails(handoff):
    view = handoff / ("%s.v" % DESIGN)
    view.write_text(view.read_text().replace("INVx1_ASAP7_75t_R", "NO_SUCH_CELL"))
    code, output = run(handoff)
    assert code == 1 and "(netlist)" in output, output


def test_changed_phy_view_fails(handoff):
    view = handoff / "d2d_phy_ff.lib"
    view.write_text(view.read_text() + "\n")
    code, output = run(handoff)
    assert code == 1 and "differs from the committed one" in output, output


def test_missing_reader_fails(handoff):
    code, output = run(handoff, openroad=str(handoff / "no_such_reader"))
    assert code == 1 and "is not installed" in output, output
