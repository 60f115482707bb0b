#!/usr/bin/env python3
"""Read every hand-off view of a block in plain readers, and hold the views to the layout and to each other."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
PHY_VIEWS = {"d2d_phy.lef": "", "d2d_phy_ss.lib": "slow", "d2d_phy_tt.lib": "typical", "d2d_phy_ff.lib": "fast"}
MANIFEST = "manifest.csv"
HEADER = ["file", "kind", "corner", "mode", "grade", "commit", "run"]
KINDS = ["gds", "lef", "netlist", "def", "liberty", "spef", "sdc", "report", "phy lef", "phy liberty"]

# views that may differ between speed grades; every other view serves all of them
GRADED_KINDS = ["liberty", "sdc", "report"]

# nominal supply of the kit's standard-cell Liberty at each corner
CORNER_VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# commands that an SDC may only use with the sign-off helper loaded
HELPER_COMMANDS = ["at_mean_arrival", "mean_clock_arrival"]

# wall time of one reader session in seconds
SESSION_WALL = 900


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def read_manifest(directory, design, grades, failures):
    path = directory / MANIFEST
    if not path.is_file():
        failures.add("missing manifest %s" % path)
        return []
    with path.open(newline="") as stream:
        table = list(csv.reader(stream))
    if not table or table[0] != HEADER:
        failures.add("manifest header is %s, not %s" % (table[0] if table else "empty", ",".join(HEADER)))
        return []
    rows = []
    for number, fields in enumerate(table[1:], start=2):
        if len(fields) != len(HEADER):
            failures.add("manifest line %d has %d fields, not %d" % (number, len(fields), len(HEADER)))
            continue
        row = dict(zip(HEADER, fields))
        problems = []
        if row["kind"] not in KINDS:
            problems.append("unknown kind %r" % row["kind"])
        if row["corner"] not in CORNERS + [""]:
            problems.append("unknown corner %r" % row["corner"])
        if row["mode"] not in MODES + [""]:
            problems.append("unknown mode %r" % row["mode"])
        if row["grade"] and row["grade"] not in grades:
            problems.append("unknown speed grade %r" % row["grade"])
        if row["grade"] and (row["kind"] not in GRADED_KINDS or row["mode"] == "shift"):
            problems.append("a %s view serves every speed grade and names none" % row["kind"])
        if row["kind"] == "sdc" and row["mode"] == "func" and not row["grade"]:
            problems.append("functional constraints without a speed grade")
        if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", row["commit"]):
            problems.append("commit %r is not a full commit name" % row["commit"])
        if not row["run"].strip():
            problems.append("no run")
        if "/" in row["file"] or row["file"] in ("", MANIFEST):
            problems.append("file name %r" % row["file"])
        if row["kind"] == "sdc" and not row["mode"]:
            problems.append("constraints without a mode")
        if problems:
            failures.add("manifest line %d (%s): %s" % (number, row["file"], ", ".join(problems)))
            continue
        rows.append(row)

    names = [row["file"] for row in rows]
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.add("manifest lists %s more than once" % name)
    for row in rows:
        view = directory / row["file"]
        if not view.is_file() or view.stat().st_size == 0:
            failures.add("missing or empty view %s" % view)
    for name in sorted(set(os.listdir(directory)) - set(names) - {MANIFEST}):
        failures.add("unlisted file %s" % (directory / name))
    commits = {row["commit"] for row in rows}
    if len(commits) > 1:
        failures.add("views come from several commits: %s" % ", ".join(sorted(commits)))

    # every view that integration needs, at every grade
    def count(kind, corner=None, mode=None, grade=None):
        return sum(1 for row in rows if row["kind"] == kind
                   and (corner is None or row["corner"] == corner)
                   and (mode is None or row["mode"] == mode)
                   and (grade is None or row["grade"] in (grade, "")))

    for kind in ("gds", "lef", "netlist", "def", "phy lef"):
        if count(kind) != 1:
            failures.add("manifest lists %d %s views, not one" % (count(kind), kind))
    for corner in CORNERS:
        for kind in ("spef", "phy liberty"):
            if count(kind, corner) != 1:
                failures.add("manifest lists %d %s views at %s, not one" % (count(kind, corner), kind, corner))
        found = count("sdc", corner, "shift") + count("sdc", "", "shift")
        if found != 1:
            failures.add("manifest gives %d shift constraints for %s, not one" % (found, corner))
        for grade in grades:
            for kind, mode in (("liberty", ""), ("report", "func")):
                if count(kind, corner, mode, grade) != 1:
                    failures.add("manifest lists %d %s views at %s for the %s MHz grade, not one" %
                                 (count(kind, corner, mode, grade), kind, corner, grade))
            found = count("sdc", corner, "func", grade) + count("sdc", "", "func", grade)
            if found != 1:
                failures.add("manifest gives %d func constraints for %s at the %s MHz grade, not one" %
                             (found, corner, grade))
    for row in rows:
        if row["kind"] in ("gds", "lef", "netlist", "def", "liberty", "spef") and not row["file"].startswith(design):
            failures.add("%s view %s is not named for %s" % (row["kind"], row["file"], design))
        if row["kind"].startswith("phy") and PHY_VIEWS.get(row["file"]) != row["corner"]:
            failures.add("PHY view %s is listed at corner %r" % (row["file"], row["corner"]))
    return rows


def lef_view(text, design):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != design:
        raise ValueError("no MACRO %s" % design)
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError("MACRO %s has no SIZE" % design)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[pin.group(1)] = direction.group(1).lower() if direction else None
    return (float(size.group(1)), float(size.group(2))), pins


def def_view(text):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not units or not area or not pins_section:
        raise ValueError("DEF lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in area.groups())
    pins = {}
    for entry in pins_section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pins[name.group(1)] = direction.group(1).lower() if direction else None
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins


def netlist_ports(text, design):
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(design), text, re.S | re.M)
    if not module:
        raise ValueError("no module %s" % design)
    ports = {}
    header_end = module.group(1).index(";")
    body = module.group(1)[header_end + 1:]
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in expand(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = kind
    return ports


def groups(text, keyword):
    # every group "keyword (name) { ... }" at any depth, with its body
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError("unbalanced group %s(%s)" % (keyword, match.group(1)))
        yield match.group(1), text[match.end():index - 1]


def liberty_view(text, design):
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    volts = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    cells = dict(groups(text, "cell"))
    if not library or not volts or design not in cells:
        raise ValueError("no library name, nom_voltage or cell %s" % design)
    pins = {}
    launch = []
    for name, body in groups(cells[design], "pin"):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        pins[name] = direction.group(1) if direction else None
        for _, arc in groups(body, "timing"):
            if re.search(r"timing_type\s*:\s*rising_edge", arc):
                for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", arc):
                    launch.append(float(table.group(1).split(",")[0]))
    return library.group(1), float(volts.group(1)), pins, launch


def spef_view(text):
    design = re.search(r"^\*DESIGN\s+\"([^\"]+)\"", text, re.M)
    if not design:
        raise ValueError("no *DESIGN line")
    return design.group(1), len(re.findall(r"^\*D_NET\s", text, re.M))


def sdc_problems(text):
    problems = []
    for number, line in enumerate(text.splitlines(), start=1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*source\b", code):
            problems.append("line %d sources another file" % number)
        if re.search(r"\benv\(", code):
            problems.append("line %d reads an environment variable" % number)
        for command in HELPER_COMMANDS:
            if re.search(r"\b%s\b" % command, code):
                problems.append("line %d calls %s, which a plain timer does not have" % (number, command))
    if not re.search(r"^\s*create_clock\b", text, re.M):
        problems.append("creates no clock")
    return problems


GDS_READER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top %s %.4f %.4f" % (cell.name, box.width(), box.height()))
"""


def gds_view(python, path):
    result = subprocess.run([python, "-c", GDS_READER, str(path)], capture_output=True, text=True,
                            timeout=SESSION_WALL)
    if result.returncode != 0:
        lines = (result.stderr or result.stdout).strip().splitlines()
        raise ValueError("klayout cannot read %s: %s" % (path, lines[-1] if lines else "exit %d" % result.returncode))
    tops = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] != "top":
            raise ValueError("unparsed line from the GDS reader: %s" % line)
        tops[fields[1]] = (float(fields[2]), float(fields[3]))
    return tops


def tcl_list(paths):
    return " ".join("{%s}" % path for path in paths)


SESSION_HEAD = """
proc phase {name} {
  puts "handoff_phase: $name"
}
phase lef
foreach lef [list %(lefs)s] {
  read_lef $lef
}
phase liberty
foreach lib [list %(libs)s] {
  read_liberty $lib
}
"""

TIMING_SESSION = SESSION_HEAD + """
phase netlist
read_verilog {%(netlist)s}
link_design %(design)s
phase spef
read_spef {%(spef)s}
phase sdc
read_sdc {%(sdc)s}
phase timing
set_propagated_clock [all_clocks]
puts [format "handoff_slack: %%.3f %%.3f %%d" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [all_clocks]]]
foreach clock [all_clocks] {
  puts [format "handoff_clock: %%s %%.3f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loose 0
set section ""
foreach line [split $annotation "\\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partial"} {
    incr loose
    continue
  }
  set name [string map {[ {\[} ] {\]}} $name]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loose
  }
}
puts "handoff_unannotated: $loose"
puts "handoff_done"
"""

ABSTRACT_SESSION = SESSION_HEAD + """
phase cells
foreach name [list %(cells)s] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no abstract of $name"
  }
  puts [format "handoff_abstract: %%s %%.4f %%.4f" $name \\
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  puts "handoff_liberty: $name [llength [get_lib_cells */$name]]"
}
puts "handoff_done"
"""


def run_session(openroad, label, script, work):
    # one reader session; every error, and a warning once the libraries are read, is a failure
    script_path = work / ("%s.tcl" % label)
    script_path.write_text(script)
    command = [openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", str(script_path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_WALL,
                                env=dict(os.environ, QT_QPA_PLATFORM="offscreen"))
    except FileNotFoundError:
        return ["%s: the reader %s is not installed" % (label, openroad)], ""
    except subprocess.TimeoutExpired:
        return ["%s: no answer after %d s" % (label, SESSION_WALL)], ""
    output = result.stdout + result.stderr
    (work / ("%s.log" % label)).write_text(output)
    problems = []
    phase = "start"
    for line in output.splitlines():
        marker = re.match(r"handoff_phase: (\w+)", line)
        if marker:
            phase = marker.group(1)
        elif re.search(r"\[ERROR|^Error|Signal \d+ received", line):
            problems.append("%s (%s): %s" % (label, phase, line.strip()))
        elif "[WARNING" in line and phase not in ("start", "lef", "liberty"):
            problems.append("%s (%s): %s" % (label, phase, line.strip()))
    if result.returncode != 0:
        problems.append("%s: the reader exited %d in its %s phase" % (label, result.returncode, phase))
    elif "handoff_done" not in output:
        problems.append("%s: the reader stopped in its %s phase" % (label, phase))
    return problems, output


def check_models(models, design, lef_pins, notes, failures):
    means = {}
    for corner, model in zip(CORNERS, models):
        library, volts, pins, launch = liberty_view(model.read_text(), design)
        if library != "%s_%s" % (design, corner):
            failures.add("%s view names its library %s" % (corner, library))
        if abs(volts - CORNER_VOLTS[corner]) > 1e-3:
            failures.add("%s view is characterized at %.2f V, not %.2f V" % (corner, volts, CORNER_VOLTS[corner]))
        for pin in sorted(set(pins) ^ set(lef_pins)):
            failures.add("pin %s is in only one of the %s view and the abstract" % (pin, corner))
        for pin in sorted(set(pins) & set(lef_pins)):
            if pins[pin] != lef_pins[pin]:
                failures.add("pin %s is %s in the %s view and %s in the abstract" % (pin, pins[pin], corner, lef_pins[pin]))
        if not launch:
            failures.add("%s view has no clock-to-output arc" % corner)
            continue
        means[corner] = sum(launch) / len(launch)
    if len(means) == len(CORNERS):
        if not means["slow"] > means["typical"] > means["fast"]:
            failures.add("clock-to-output means are not ordered slow > typical > fast: %s" %
                         ", ".join("%s %.1f" % item for item in means.items()))
        notes.append("clock-to-output mean %s ps" % " / ".join("%.1f" % means[c] for c in CORNERS))


def check(directory, design, grades, phy_views, platform_lefs, platform_libs, openroad, gds_python, threads,
          failures):
    notes = []
    rows = read_manifest(directory, design, grades, failures)
    if failures.items:
        return notes

    def view(kind, corner=None, mode=None, grade=None):
        for row in rows:
            if row["kind"] == kind and (corner is None or row["corner"] in (corner, "")) \
                    and (mode is None or row["mode"] == mode) and (grade is None or row["grade"] in (grade, "")):
                return directory / row["file"]
        raise ValueError("no %s view for %s %s %s" % (kind, corner, mode, grade))

    # abstract against the layout and the netlist
    lef_size, lef_pins = lef_view(view("lef").read_text(), design)
    die_size, def_pins = def_view(view("def").read_text())
    ports = netlist_ports(view("netlist").read_text(), design)
    if any(abs(a - b) > 1e-3 for a, b in zip(lef_size, die_size)):
        failures.add("abstract size %s differs from the die %s" % (lef_size, die_size))
    for label, other in (("layout", def_pins), ("netlist", ports)):
        for pin in sorted(set(lef_pins) ^ set(other)):
            failures.add("pin %s is in only one of the abstract and the %s" % (pin, label))
        for pin in sorted(set(lef_pins) & set(other)):
            if lef_pins[pin] != other[pin]:
                failures.add("pin %s is %s in the abstract and %s in the %s" % (pin, lef_pins[pin], other[pin], label))
    notes.append("abstract %.3f x %.3f um with %d signal pins, as the layout and the netlist" % (lef_size + (len(lef_pins),)))

    # timing views, one per corner and grade, ordered by speed
    model_sets = []
    for grade in grades:
        models = [view("liberty", corner, grade=grade) for corner in CORNERS]
        if models not in model_sets:
            model_sets.append(models)
    for models in model_sets:
        check_models(models, design, lef_pins, notes, failures)

    # parasitics per corner
    counts = {}
    for corner in CORNERS:
        name, count = spef_view(view("spef", corner).read_text())
        if name != design:
            failures.add("%s parasitics are of design %s" % (corner, name))
        if count == 0:
            failures.add("%s parasitics hold no net" % corner)
        counts[corner] = count
    if len(set(counts.values())) != 1:
        failures.add("parasitics differ in net count between corners: %s" % counts)
    notes.append("parasitics of %d nets per corner" % max(counts.values()))

    # constraints must read alone
    for row in rows:
        if row["kind"] == "sdc":
            for problem in sdc_problems((directory / row["file"]).read_text()):
                failures.add("constraints %s: %s" % (row["file"], problem))

    # timing reports at the PHY pins
    for row in rows:
        if row["kind"] == "report":
            text = (directory / row["file"]).read_text()
            slacks = re.findall(r"^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", text, re.M)
            if not slacks:
                failures.add("report %s holds no endpoint slack" % row["file"])

    # layout
    tops = gds_view(gds_python, view("gds"))
    if list(tops) != [design]:
        failures.add("GDS top cells are %s, not %s" % (sorted(tops), design))
    elif any(abs(a - b) > 1e-3 for a, b in zip(tops[design], lef_size)):
        failures.add("GDS extent %s differs from the abstract %s" % (tops[design], lef_size))
    else:
        notes.append("GDS read, top cell %s of %.3f x %.3f um" % ((design,) + tops[design]))

    # PHY views as committed
    for name in PHY_VIEWS:
        if (directory / name).read_bytes() != (phy_views / name).read_bytes():
            failures.add("PHY view %s differs from the committed one" % name)

    # reader sessions: the abstracts and timing views together, then each corner with the shift
    # constraints and with the functional constraints of every grade
    phy_lef = view("phy lef")
    sessions = {}
    for number, models in enumerate(model_sets):
        sessions["abstract" + ("_%d" % number if number else "")] = ABSTRACT_SESSION % {
            "lefs": tcl_list(platform_lefs + [view("lef"), phy_lef]),
            "libs": tcl_list(models + [view("phy liberty", c) for c in CORNERS]),
            "cells": tcl_list([design, "d2d_phy"])}
    periods = {}
    for corner in CORNERS:
        if not platform_libs.get(corner):
            failures.add("no kit libraries given for the %s corner" % corner)
            continue
        constraints = {"shift_%s" % corner: view("sdc", corner, "shift")}
        for grade in grades:
            constraints["func_%s_%s" % (grade, corner)] = view("sdc", corner, "func", grade)
            periods["func_%s_%s" % (grade, corner)] = grade
        for label, sdc in constraints.items():
            sessions[label] = TIMING_SESSION % {
                "lefs": tcl_list(platform_lefs + [phy_lef]),
                "libs": tcl_list(platform_libs[corner] + [view("phy liberty", corner)]),
                "netlist": view("netlist"), "design": design,
                "spef": view("spef", corner), "sdc": sdc}
    with tempfile.TemporaryDirectory(prefix="handoff_views_") as work:
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            results = dict(zip(sessions, pool.map(lambda item: run_session(openroad, item[0], item[1], Path(work)),
                                                  sessions.items())))
    for label, (problems, output) in results.items():
        for problem in problems:
            failures.add(problem)
        if problems:
            continue
        if label.startswith("abstract"):
            for line in re.findall(r"^handoff_liberty: (\S+) (\d+)$", output, re.M):
                if int(line[1]) != len(CORNERS):
                    failures.add("the reader finds %s in %s Liberty views, not %d" % (line[0], line[1], len(CORNERS)))
            abstracts = re.findall(r"^handoff_abstract: (\S+) ([\d.]+) ([\d.]+)$", output, re.M)
            notes.append("reader: abstracts %s, Liberty of every corner" %
                         ", ".join("%s %s x %s um" % item for item in abstracts))
            continue
        slack = re.search(r"^handoff_slack: (\S+) (\S+) (\d+)$", output, re.M)
        loose = re.search(r"^handoff_unannotated: (\d+)$", output, re.M)
        if not slack or not loose:
            failures.add("%s: the reader printed no slack or annotation line" % label)
            continue
        if int(slack.group(3)) == 0 or int(loose.group(1)):
            failures.add("%s: %s clocks, %s loaded nets without parasitics" %
                         (label, slack.group(3), loose.group(1)))
            continue
        # every clock of a grade's functional constraints at that grade's period
        clock_text = ""
        if label in periods:
            grade = periods[label]
            expected = 1e6 / float(grade)
            clocks = re.findall(r"^handoff_clock: (\S+) (\S+)$", output, re.M)
            wrong = ["%s at %.1f ps" % (name, float(period)) for name, period in clocks
                     if abs(float(period) - expected) >= 0.5]
            if not clocks or wrong:
                failures.add("%s: the %s MHz grade's constraints clock %s, not at %.1f ps" %
                             (label, grade, ", ".join(wrong) or "nothing", expected))
                continue
            clock_text = ", clocks at %s ps" % " and ".join(sorted({"%.1f" % float(period) for _, period in clocks}))
        name = label.split("_")
        where = "%s at %s" % (name[0], name[1]) if len(name) == 2 else "%s %s MHz at %s" % tuple(name)
        notes.append("reader %s: setup %s ps, hold %s ps%s, every loaded net annotated" %
                     (where, "%+.1f" % float(slack.group(1)), "%+.1f" % float(slack.group(2)), clock_text))
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--phy-views", type=Path, default=Path(__file__).resolve().parent.parent / "views")
    parser.add_argument("--lef", action="append", default=[], type=Path,
                        help="kit LEF, technology first, read before the views")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="kit Liberty of one corner, read with the views of that corner")
    parser.add_argument("--grade", action="append", default=[], metavar="MHZ",
                        help="speed grade by its link clock frequency; the hand-off must hold its views")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--gds-python", default=os.environ.get("PYTHON_EXE") or sys.executable)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    failures = Failures()
    platform_libs = {}
    for item in args.lib:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error("--lib %s is not CORNER=FILE" % item)
        platform_libs.setdefault(corner, []).append(Path(path))
    for path in args.lef + [lib for libs in platform_libs.values() for lib in libs]:
        if not path.is_file():
            failures.add("missing kit file %s" % path)
    notes = []
    if not args.lef:
        failures.add("no kit LEF given")
    for grade in args.grade:
        if not grade.isdigit() or int(grade) == 0:
            failures.add("speed grade %r is not a frequency in MHz" % grade)
    if not args.grade:
        failures.add("no speed grade given")
    if not failures.items:
        try:
            notes = check(args.dir, args.design, list(dict.fromkeys(args.grade)), args.phy_views, args.lef, platform_libs,
                          args.openroad, args.gds_python, max(1, args.threads), failures)
        except (OSError, ValueError, UnicodeDecodeError, subprocess.TimeoutExpired) as error:
            failures.add("unreadable view: %s" % error)
    for note in notes:
        print("handoff_views: %s" % note)
    for item in failures.items:
        print("handoff_views: %s" % item)
    if failures.items:
        print("handoff_views: FAIL, %d problems in %s" % (len(failures.items), args.dir))
        return 1
    print("handoff_views: PASS on %s" % args.dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
