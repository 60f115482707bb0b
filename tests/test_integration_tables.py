import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "doc" / "integration_tables.py"
COMMIT = "0123456789abcdef0123456789abcdef01234567"
LAYOUT = "c4_eco/6_final.odb of 2026-01-01T00:00Z"
CORNERS = {"slow": ("SS", 0.63, 100), "typical": ("TT", 0.70, 25), "fast": ("FF", 0.77, 0)}
GRADES = {"1000": 1.0, "1200": 0.833}

PHY_LIBERTY = """library (phy) {
  type (beat) {
    bit_from : 1 ;
    bit_to : 0 ;
  }
  cell (d2d_phy) {
    pin (lclk) {
      direction : output ;
    }
    bus (tx_data) {
      bus_type : beat ;
      direction : input ;
      timing () {
        related_pin : "lclk" ;
        timing_type : setup_rising ;
      }
    }
    pin (tx_valid) {
      direction : input ;
      timing () {
        related_pin : "lclk" ;
        timing_type : setup_rising ;
      }
    }
    bus (rx_data) {
      bus_type : beat ;
      direction : output ;
    }
  }
}
"""

HEADING = """
                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------
"""


def phy_report(transmit, receive):
    sections = []
    for check, rows in (("max_delay/setup", transmit), ("min_delay/hold", transmit),
                        ("max_delay/setup", receive), ("min_delay/hold", receive)):
        lines = [f"{endpoint} (cell)  100.00  50.00  {slack:.2f} (MET)" for endpoint, slack in rows]
        sections.append(f"{check} group lclk\n{HEADING}" + "\n".join(lines) + "\n")
    return "\n".join(sections) + "\n"


def signoff_report(period, margin):
    slack = []
    clocks = []
    for mode, clock_name in (("func", "lclk"), ("shift", "scan_clk")):
        for name, _, _ in CORNERS.values():
            for check in ("setup", "hold", "output_setup", "output_hold"):
                slack.append({"name": f"{check}/{mode}/{name}", "status": "pass",
                              "text": f"{margin:g} ns (at least 0), tx_cfg to u_in.data[1]/D"})
            clocks.append({"name": f"port_skew/{mode}/{name}/{clock_name}", "status": "pass",
                           "text": "0.0064174 ns (at most 0.05), u_rx.q/CLK at 0.272, mean 0.2784; "
                                   "0 of 595 port registers over"})
        clocks.append({"name": f"slew/{mode}/TT", "status": "pass",
                       "text": "36.712 ps (at most 60), u_in.q/CLK; 0 of 9468 pins over"})
    runs = [{"name": f"run/test={test},seed=1", "status": "pass", "text": "BENCH PASS"}
            for test in ("workload", "latency", "stream68")]
    scale = 1.0 / period
    return {
        "verdict": "PASS",
        "release": False,
        "inputs": {"results/c4_eco/6_final.gds": hashlib.sha256(b"layout").hexdigest(),
                   "results/c4_eco/6_final.def": hashlib.sha256(b"layout as DEF").hexdigest()},
        "figures": {"power_mw": round(77.7 + 23.2 * scale, 1), "macro_power_mw": 77.7,
                    "combinational_power_mw": round(11.3 * scale, 1), "sequential_power_mw": round(11.9 * scale, 1),
                    "clock_power_mw": 0.0, "pad_power_mw": 0.0,
                    "workload_ns": round(2135.75 * period, 3), "workload_energy_nj": 215.5,
                    "period_refclk_ns": period, "bench_tx_gbps": round(32 * scale, 3),
                    "bench_rx_gbps": round(32 * scale, 3), "bench_stream68_tx_gbps": round(22.667 * scale, 3),
                    "bench_stream68_rx_gbps": round(22.667 * scale, 3), "bench_max_tx_latency_cycles": 9,
                    "bench_max_rx_latency_cycles": 10},
        "checks": {
            "bench": {"status": "pass", "items": runs},
            "slack": {"status": "pass", "items": slack},
            "clocks": {"status": "pass", "items": clocks},
            "power": {"status": "pass", "items": [
                {"name": "total", "status": "pass",
                 "text": f"{77.7 + 23.2 * scale:.1f} mW on the run test=workload,seed=1, mode func, corner TT"}]},
        },
    }


def write_run(folder):
    handoff = folder / "handoff"
    signoff = {grade: folder / f"signoff_{grade}" for grade in GRADES}
    clock = folder / "clock"
    for path in [handoff, clock] + list(signoff.values()):
        path.mkdir()

    gds = handoff / "blk.gds"
    gds.write_bytes(b"layout")
    manifest = ["file,kind,corner,mode,grade,commit,run", f"blk.gds,gds,,,,{COMMIT},{LAYOUT}"]
    for grade, period in GRADES.items():
        (handoff / f"blk_{grade}_func.sdc").write_text(f"create_clock -name refclk -period {1000 * period:g}\n")
        manifest.append(f"blk_{grade}_func.sdc,sdc,,func,{grade},{COMMIT},{LAYOUT}")
    for corner, (_, volts, degrees) in CORNERS.items():
        (handoff / f"blk_{corner}.lib").write_text(
            f"library (blk_{corner}) {{\n  nom_temperature : {degrees};\n  nom_voltage : {volts};\n}}\n")
        (handoff / f"phy_{corner}.lib").write_text(PHY_LIBERTY)
        manifest += [f"blk_{corner}.lib,liberty,{corner},,,{COMMIT},{LAYOUT}",
                     f"phy_{corner}.lib,phy liberty,{corner},,,{COMMIT},{LAYOUT}"]
        for grade, period in GRADES.items():
            shorter = 1000 * (1.0 - period)
            transmit = [("u_phy/tx_valid", 369.0 - shorter), ("u_phy/tx_data[0]", 400.0), ("u_phy/tx_data[1]", 401.0)]
            receive = [("u_rx.capture[0]/D", 356.0 - shorter / 2), ("u_rx.capture[1]/D", 357.0)]
            (handoff / f"blk_{grade}_{corner}_phy_pins.rpt").write_text(phy_report(transmit, receive))
            manifest.append(f"blk_{grade}_{corner}_phy_pins.rpt,report,{corner},func,{grade},{COMMIT},{LAYOUT}")
    (handoff / "manifest.csv").write_text("\n".join(manifest) + "\n")

    for grade, period in GRADES.items():
        report = signoff_report(period, 0.066931 - (1.0 - period))
        (signoff[grade] / "report.json").write_text(json.dumps(report))

    for mode, root in (("func", "u_phy/lclk"), ("shift", "scan_clk")):
        for corner in ("slow", "fast"):
            label = f"clock_tree: {mode} {corner}"
            (clock / f"{mode}_{corner}.log").write_text(
                f"{label}  9512 sinks from {root}, parasitics from /work/c4_eco/6_final.spef\n"
                f"{label}  insertion 245.6 ps (u_ram/wclk) to 297.3 ps (u_q/CLK), skew 51.7 ps, "
                f"widest leaf net 56 sinks\n"
                f"{label} PASS\n")
    write_power_window(folder, handoff)
    (folder / "spare_cells.log").write_text(SPARE_LOG)
    return signoff, handoff, clock


SPARE_LOG = """spare_cells: tx_framer     64 spares at (64.1, 78.8) um,  76 control registers within 43.4 um (u_framer.state[3])
spare_cells: tx_framer    mix 3 INVx1_ASAP7_75t_R, 5 SDFHx1_ASAP7_75t_R, 28 XOR2x1_ASAP7_75t_R
spare_cells: link_ctrl     37 spares at (53.4, 105.3) um,  85 control registers within 52.2 um (u_link.valid)
spare_cells: link_ctrl    mix 3 INVx1_ASAP7_75t_R, 2 SDFHx1_ASAP7_75t_R, 8 XOR2x1_ASAP7_75t_R
spare_cells: PASS, 2 islands as the specification gives them on /work/results/c4_eco/6_final.odb
"""


POWER_WINDOW = """written by checks/power_window.py from the layout in {layout}, the dump workload.vcd and the run log workload.log

idle window: cycles 1880 to 2135 (256 cycles), from 1879.000 to 2135.000 ns after the start of the run
workload run: 2135.750 ns, bench figures stream_start_ns 270, stream_end_ns 1622, tx_gbps 32.000, rx_gbps 32.000

power by group at the typical corner, mW

group                                  workload  idle window
-------------------------------------  --------  -----------
internal                                 28.290        1.950
switching                                 8.751        0.876
leakage                                   3.132        3.141
sequential                                8.570        1.387
combinational                             7.520        0.125
clock network                             3.308        1.357
macro                                    20.777        3.098
controlled (the timer's total)           40.173        5.967
fixed per-macro figures of the limits    49.000       49.000
total                                    89.173       54.967

controlled power by unit (top-level instance path), mW
"""


def write_power_window(folder, handoff):
    layout = folder / "layout"
    layout.mkdir()
    (layout / "6_final.def").write_text("DESIGN blk ;\n")
    (handoff / "d2d_adapter.def").write_text("DESIGN blk ;\n")
    (folder / "power_window.txt").write_text(POWER_WINDOW.format(layout=layout))


def generate(signoff, handoff, clock, *extra):
    runs = [argument for grade, folder in signoff.items() for argument in ("--signoff-run", f"{grade}={folder}")]
    return subprocess.run([sys.executable, str(SCRIPT), *runs, "--handoff", str(handoff),
                           "--clock-logs", str(clock), "--run", "009",
                           "--power-window", str(handoff.parent / "power_window.txt"),
                           "--spare-log", str(handoff.parent / "spare_cells.log"), *extra],
                          capture_output=True, text=True, timeout=60)


def test_tables_from_a_complete_run(tmp_path):
    result = generate(*write_run(tmp_path))
    assert result.returncode == 0, result.stderr
    for text in ("run 009", "commit 0123456", "``c4_eco/6_final.odb`` of 2026-01-01T00:00Z", "+66.9 ps",
                 "-100.1 ps", "245.6 to 297.3 ps", "278.4 ps", "SS (0.63 V, 100 C)", "+369.0 ps", "+202.0 ps",
                 "+272.5 ps", "100.9 mW", "105.6 mW", "cycles 1880 to 2135", "6.0 mW", "55.0 mW",
                 "1.0 GHz, SIGNOFF PASS", "1.2 GHz, SIGNOFF PASS", "38.415 GB/s", "27.211 GB/s",
                 "9 cycles (7.50 ns)", "10 cycles (10.00 ns)", "3 of 3 runs at 1.2 GHz",
                 "36.7 ps in func at TT and 36.7 ps in shift at TT at every grade", "in an idle link, 1.0 GHz",
                 "(64.1, 78.8)", "3 INVx1, 5 SDFHx1, 28 XOR2x1", "52.2 um (``u_link.valid``)"):
        assert text in result.stdout, text


def drop_slack_item(signoff, handoff, clock):
    report = json.loads((signoff["1200"] / "report.json").read_text())
    items = report["checks"]["slack"]["items"]
    report["checks"]["slack"]["items"] = [item for item in items if item["name"] != "hold/func/FF"]
    (signoff["1200"] / "report.json").write_text(json.dumps(report))


def drop_power_figure(signoff, handoff, clock):
    report = json.loads((signoff["1000"] / "report.json").read_text())
    del report["figures"]["power_mw"]
    (signoff["1000"] / "report.json").write_text(json.dumps(report))


def drop_bench_figure(signoff, handoff, clock):
    report = json.loads((signoff["1200"] / "report.json").read_text())
    del report["figures"]["bench_stream68_rx_gbps"]
    (signoff["1200"] / "report.json").write_text(json.dumps(report))


def drop_transmit_pin(signoff, handoff, clock):
    path = handoff / "blk_1200_fast_phy_pins.rpt"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "tx_data[1]" not in line))


def cut_report_line(signoff, handoff, clock):
    path = handoff / "blk_1000_slow_phy_pins.rpt"
    path.write_text(path.read_text().replace("50.00  369.00 (MET)", "50.00"))


def drop_grade_report(signoff, handoff, clock):
    manifest = handoff / "manifest.csv"
    manifest.write_text("".join(line for line in manifest.read_text().splitlines(True)
                                if not line.startswith("blk_1200_typical_phy_pins.rpt,")))


def drop_clock_verdict(signoff, handoff, clock):
    path = clock / "shift_fast.log"
    path.write_text(path.read_text().replace("clock_tree: shift fast PASS\n", ""))


def change_layout(signoff, handoff, clock):
    (handoff / "blk.gds").write_bytes(b"another layout")


def runs_of_two_layouts(signoff, handoff, clock):
    # the 1.2 GHz run judged another layout than the 1.0 GHz run and the hand-off views
    report = json.loads((signoff["1200"] / "report.json").read_text())
    report["inputs"]["results/c4_eco/6_final.gds"] = hashlib.sha256(b"another layout").hexdigest()
    (signoff["1200"] / "report.json").write_text(json.dumps(report))


def runs_of_one_gds_and_two_defs(signoff, handoff, clock):
    report = json.loads((signoff["1000"] / "report.json").read_text())
    report["inputs"]["results/c4_eco/6_final.def"] = hashlib.sha256(b"another DEF").hexdigest()
    (signoff["1000"] / "report.json").write_text(json.dumps(report))


def runs_given_for_the_wrong_grades(signoff, handoff, clock):
    signoff["1000"], signoff["1200"] = signoff["1200"], signoff["1000"]


def run_missing_for_a_grade(signoff, handoff, clock):
    del signoff["1200"]


def power_window_of_another_layout(signoff, handoff, clock):
    (handoff.parent / "layout" / "6_final.def").write_text("DESIGN other ;\n")


def drop_idle_group(signoff, handoff, clock):
    path = handoff.parent / "power_window.txt"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("clock network")))


def power_window_at_no_grade(signoff, handoff, clock):
    path = handoff.parent / "power_window.txt"
    path.write_text(path.read_text().replace("from 1879.000 to 2135.000 ns", "from 1879.000 to 2091.000 ns"))


def spare_log_of_another_layout(signoff, handoff, clock):
    path = handoff.parent / "spare_cells.log"
    path.write_text(path.read_text().replace("c4_eco/6_final.odb", "c4/6_final.odb"))


def drop_island_mix(signoff, handoff, clock):
    path = handoff.parent / "spare_cells.log"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "link_ctrl    mix" not in line))


@pytest.mark.parametrize("spoil, message", [
    (drop_slack_item, "timing table refused: the sign-off check 'slack' of the 1200 MHz grade has no item 'hold/func/FF'"),
    (drop_power_figure, "power table refused: the sign-off report of the 1000 MHz grade has no figure 'power_mw'"),
    (drop_bench_figure, "bench table refused: the sign-off report of the 1200 MHz grade has no figure "
                        "'bench_stream68_rx_gbps'"),
    (drop_transmit_pin, "PHY pin table refused"),
    (cut_report_line, "PHY pin table refused: cannot read the line"),
    (drop_grade_report, "PHY pin table refused: the hand-off manifest lists 0 files of kind 'report' at corner "
                        "'typical' for the 1200 MHz grade"),
    (drop_clock_verdict, "clock tree table refused"),
    (change_layout, "every table refused"),
    (runs_of_two_layouts, "every table refused: the sign-off runs in"),
    (runs_of_one_gds_and_two_defs, "judged different layouts"),
    (runs_given_for_the_wrong_grades, "clocks refclk at 0.833 ns, not at the 1000 MHz grade's period"),
    (run_missing_for_a_grade, "every table refused: the hand-off views are of the grades 1000, 1200 MHz, and "
                              "sign-off runs were given for 1000"),
    (power_window_of_another_layout, "idle power table refused"),
    (drop_idle_group, "idle power table refused"),
    (power_window_at_no_grade, "idle power table refused"),
    (spare_log_of_another_layout, "spare cell table refused: "),
    (drop_island_mix, "spare cell table refused: "),
])
def test_missing_figure_refuses_the_table(tmp_path, spoil, message):
    sources = write_run(tmp_path)
    spoil(*sources)
    result = generate(*sources)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""


def test_refusal_leaves_the_document_alone(tmp_path):
    sources = write_run(tmp_path)
    notes = tmp_path / "notes.rst"
    names = ("clock tree", "port register", "timing", "PHY pin", "power", "bench", "idle power", "spare cell")
    text = "Notes\n=====\n\n" + "".join(f".. begin {name} table\nold\n.. end {name} table\n\n" for name in names)
    notes.write_text(text)

    drop_slack_item(*sources)
    assert generate(*sources, "--update", str(notes)).returncode == 1
    assert notes.read_text() == text

    again = tmp_path / "again"
    again.mkdir()
    result = generate(*write_run(again), "--update", str(notes))
    assert result.returncode == 0, result.stderr
    updated = notes.read_text()
    assert "\nold\n" not in updated and "+66.9 ps" in updated and updated.count(".. generated by") == len(names)
