#!/usr/bin/env python3
"""Hold the hand-off views of a block to its layout and to each other."""

import argparse
import re
import struct
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
PHY_VIEWS = ["d2d_phy.lef", "d2d_phy_ss.lib", "d2d_phy_tt.lib", "d2d_phy_ff.lib"]

# nominal supply of the kit's standard-cell Liberty at each corner
CORNER_VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# GDS record types
GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206
GDS_ENDLIB = 0x0400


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


def gds_top_cells(data):
    defined = []
    referenced = set()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError("GDS record of length %d at byte %d" % (length, offset))
        payload = data[offset + 4:offset + length]
        if record in (GDS_STRNAME, GDS_SNAME):
            name = payload.rstrip(b"\0").decode("ascii")
            (defined.append if record == GDS_STRNAME else referenced.add)(name)
        if record == GDS_ENDLIB:
            ended = True
            break
        offset += length
    if not ended:
        raise ValueError("GDS has no ENDLIB record")
    return [name for name in defined if name not in referenced]


def check(directory, design, phy_views, failures):
    notes = []
    paths = {
        "gds": directory / ("%s.gds" % design),
        "lef": directory / ("%s.lef" % design),
        "netlist": directory / ("%s.v" % design),
        "def": directory / ("%s.def" % design),
    }
    for corner in CORNERS:
        paths["lib_" + corner] = directory / ("%s_%s.lib" % (design, corner))
        paths["spef_" + corner] = directory / ("%s_%s.spef" % (design, corner))
    for mode in MODES:
        paths["sdc_" + mode] = directory / ("%s_%s.sdc" % (design, mode))
    for name in PHY_VIEWS:
        paths["phy " + name] = directory / name
    missing = [str(path) for path in paths.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            failures.add("missing or empty view %s" % path)
        return notes

    # abstract against the layout and the netlist
    lef_size, lef_pins = lef_view(paths["lef"].read_text(), design)
    die_size, def_pins = def_view(paths["def"].read_text())
    ports = netlist_ports(paths["netlist"].read_text(), design)
    if any(abs(a - b) > 1e-3 for a, b in zip(lef_size, die_size)):
        failures.add("abstract size %s differs from the die %s" % (lef_size, die_size))
    for label, other in (("layout", def_pins), ("netlist", ports)):
        for pin in sorted(set(lef_pins) ^ set(other)):
            failures.add("pin %s is in only one of the abstract and the %s" % (pin, label))
        for pin in sorted(set(lef_pins) & set(other)):
            if lef_pins[pin] != other[pin]:
                failures.add("pin %s is %s in the abstract and %s in the %s" % (pin, lef_pins[pin], other[pin], label))
    notes.append("abstract %.3f x %.3f um with %d signal pins, as the layout and the netlist" % (lef_size + (len(lef_pins),)))

    # timing views, one per corner, ordered by speed
    means = {}
    for corner in CORNERS:
        library, volts, pins, launch = liberty_view(paths["lib_" + corner].read_text(), design)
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

    # parasitics per corner
    counts = {}
    for corner in CORNERS:
        name, count = spef_view(paths["spef_" + corner].read_text())
        if name != design:
            failures.add("%s parasitics are of design %s" % (corner, name))
        if count == 0:
            failures.add("%s parasitics hold no net" % corner)
        counts[corner] = count
    if len(set(counts.values())) != 1:
        failures.add("parasitics differ in net count between corners: %s" % counts)
    notes.append("parasitics of %d nets per corner" % max(counts.values()))

    # constraints per mode
    for mode in MODES:
        if not re.search(r"^\s*create_clock\b", paths["sdc_" + mode].read_text(), re.M):
            failures.add("%s constraints create no clock" % mode)

    # layout and PHY views
    tops = gds_top_cells(paths["gds"].read_bytes())
    if tops != [design]:
        failures.add("GDS top cells are %s, not %s" % (tops, design))
    for name in PHY_VIEWS:
        if paths["phy " + name].read_bytes() != (phy_views / name).read_bytes():
            failures.add("PHY view %s differs from the committed one" % name)
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--phy-views", type=Path, default=Path(__file__).resolve().parent.parent / "views")
    args = parser.parse_args()
    failures = Failures()
    try:
        notes = check(args.dir, args.design, args.phy_views, failures)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        failures.add("unreadable view: %s" % error)
        notes = []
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
