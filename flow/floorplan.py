#!/usr/bin/env python3
"""Floorplan of d2d_adapter from its synthesized netlist and the macros' LEFs."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
CORE_MARGIN = 2.16

# tapcell ends each row piece with a tap and staggers taps 25 um apart, so a row
# holds one every 50 um; rows are cut this far from the macros
TAP_DISTANCE = 25.0
ROW_HALO = 0.54

NORTH_BAND = 8.64
RETRY_GAP = 2.16

# Stacked macros stand apart by whole M4 pitches. Their M4 obstructions are wide metal, which
# needs 72 nm to any other M4, and an SRAM's end pins lie 48 nm from its edge, so neither
# abutted SRAMs nor regfiles 32 nm apart are legal
REGFILE_STACK_GAP = 0.072
RETRY_STACK_GAP = 0.144
REGFILE_CHANNEL = 6.48
PIN_FACE = 3.24
INGRESS_GAP = 10.8
PHY_HALO = 4.0
PIN_CORNER_KEEPOUT = 4.32
PIN_CLEARANCE = 1.08

# The router's gcells are 0.57 um squares from the die's corner. With the east inner column's pin
# edge 54 nm inside a gcell, that gcell kept almost no M2 or M4, and M6 beside it, which also takes
# the nets that cross to the outer column, overflowed by one track. Each regfile column is moved by
# whole sites until at least half of its pin edge's gcell is open
GCELL = 0.57
GCELL_OPEN_SHARE = 0.5

# upper grid: straps of both nets every 8 um on M8 and M9. The PHY's 15 mW reaches the M8
# straps above it only through the M7 stitches that cross its pin face, and at a 16 um pitch
# those few stitches alone dropped over 1% per rail, so the stitches come every 4 um
STRAP_WIDTH = 1.6
STRAP_PITCH = 8.0
STITCH_WIDTH = 0.544
STITCH_PITCH = 4.0

# The macros and PHY draw 44 mW, about 1.7 W/mm2 over this core, and the logic may
# double that. The drop grows with the current density and the square of the bump
# pitch, and the sign-off command's notes on closing (asap7, at 20,000 cells and more)
# give 1.3% for 1.6 W/mm2 at a 50 um pitch with feed points under each 16 um pad.
# 40 um per rail at 3.3 W/mm2 then gives about 1.7%, and 1.9% with the block's own
# 0.2%, within the specification's 2% per rail.
BUMP_PITCH = 40.0
BUMP_PAD = 16.0
BUMP_POINT_STEP = 4.0

SIGNOFF_DIR = Path(__file__).resolve().parent.parent / "signoff"
SIGNOFF_CLASSES = 4

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def snap_near(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def to_nm(value):
    return round(value, 3)


def read_lef_macros(paths):
    sizes = {}
    pins = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = tuple(float(w) for w in words[1:5])
                pins[master][pin].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
            elif words[0] == "OBS":
                pin = None
    return sizes, pins


def read_netlist_masters(path):
    counts = {}
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    for plain, scan in SCAN_TWINS.items():
        match = re.match(plain + r"x(\d+)(_ASAP7_75t_\w+)$", master)
        if match:
            return f"{scan}x{match.group(1)}{match.group(2)}"
    return None


def open_pin_gcell(x, width, pins_west, low, high):
    for step in sorted(range(-10, 11), key=abs):
        candidate = to_nm(x + step * SITE_WIDTH)
        if candidate < low - 1e-6 or candidate + width > high + 1e-6:
            continue
        edge = candidate if pins_west else candidate + width
        inside = (edge % GCELL) / GCELL
        if (inside if pins_west else 1 - inside) >= GCELL_OPEN_SHARE:
            return candidate
    sys.exit(f"floorplan.py: no site near {x} leaves the pin edge's gcell open")


def estimate_taps(core_width, core_height, macro_boxes):
    rows = int(round(core_height / ROW_HEIGHT))
    taps = 0
    for row in range(rows):
        low = row * ROW_HEIGHT
        high = low + ROW_HEIGHT
        cuts = sorted((x0 - ROW_HALO, x1 + ROW_HALO) for x0, y0, x1, y1 in macro_boxes
                      if y0 - ROW_HALO < high and y1 + ROW_HALO > low)
        pieces = []
        start = 0.0
        for x0, x1 in cuts:
            if x0 > start:
                pieces.append(x0 - start)
            start = max(start, x1)
        if start < core_width:
            pieces.append(core_width - start)
        for length in pieces:
            if length >= 1.0:
                taps += 2 + int(length // (2 * TAP_DISTANCE))
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--num-classes", type=int, required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core held at this size in um, in place of the one the utilization gives")
    parser.add_argument("--held-range", type=float, default=0.02,
                        help="largest distance of the starting utilization from --utilization under --core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 2 <= args.num_classes <= 4:
        sys.exit(f"floorplan.py: NUM_CLASSES {args.num_classes} is outside 2 to 4")

    cell_sizes, _ = read_lef_macros(args.cell_lef)
    macro_sizes, macro_pins = read_lef_macros(args.macro_lef)
    for needed in ("fakeram_256x64", "fakeregfile_64x64", "d2d_phy"):
        if needed not in macro_sizes:
            sys.exit(f"floorplan.py: no LEF gives the size of {needed}")

    counts = read_netlist_masters(args.netlist)
    expected = {
        "fakeram_256x64": 4,
        "fakeregfile_64x64": 4 + 4 * args.num_classes,
        "d2d_phy": 1,
    }
    for master, number in expected.items():
        if counts.get(master, 0) != number:
            sys.exit(f"floorplan.py: the netlist holds {counts.get(master, 0)} of {master}, not {number}")

    # standard-cell area with every flop counted as its scan twin
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    unknown = []
    for master, number in counts.items():
        if master in macro_sizes:
            continue
        if master not in cell_sizes:
            unknown.append(master)
            continue
        width, height = cell_sizes[master]
        cell_area += number * width * height
        twin = scan_twin(master)
        if twin:
            if twin not in cell_sizes:
                sys.exit(f"floorplan.py: no scan twin {twin} for {master}")
            twin_width, twin_height = cell_sizes[twin]
            scan_area += number * (twin_width * twin_height - width * height)
            flops += number
    if unknown:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(unknown)))
    macro_area = sum(macro_sizes[m][0] * macro_sizes[m][1] * n for m, n in expected.items())

    # outline, settled over a few rounds for the taps that it brings
    ram_width, ram_height = macro_sizes["fakeram_256x64"]
    regfile_width, regfile_height = macro_sizes["fakeregfile_64x64"]
    phy_width, phy_height = macro_sizes["d2d_phy"]
    tap_width, tap_height = cell_sizes["TAPCELL_ASAP7_75t_R"]
    taps = 0
    for _ in range(3):
        core_area = (cell_area + scan_area + taps * tap_width * tap_height + macro_area) / args.utilization
        core_width = snap_near(math.sqrt(core_area / args.aspect), 2 * SITE_WIDTH)
        core_height = snap_near(core_width * args.aspect, ROW_HEIGHT)
        if args.core:
            core_width, core_height = args.core
        plan = place_macros(core_width, core_height, args.num_classes,
                            ram_width, ram_height, regfile_width, regfile_height,
                            phy_width, phy_height, macro_pins["d2d_phy"])
        boxes = [(x - CORE_MARGIN, y - CORE_MARGIN, x - CORE_MARGIN + w, y - CORE_MARGIN + h)
                 for x, y, w, h, _ in plan["all"]]
        taps = estimate_taps(core_width, core_height, boxes)
    utilization = (cell_area + scan_area + taps * tap_width * tap_height + macro_area) / (core_width * core_height)
    # width snaps to two sites and height to a row, so the area moves by up to half of each
    utilization_tolerance = args.utilization * (SITE_WIDTH / core_width + ROW_HEIGHT / 2 / core_height)

    # a held outline must lie on the grid, and the netlist may move its utilization only so far
    if args.core:
        for value, grid, name in ((core_width, 2 * SITE_WIDTH, "width"), (core_height, ROW_HEIGHT, "height")):
            if abs(value - snap_near(value, grid)) > 1e-6:
                sys.exit(f"floorplan.py: held core {name} {value} is off the {grid} um grid")
        if abs(utilization - args.utilization) > args.held_range:
            sys.exit(f"floorplan.py: the held core gives {100 * utilization:.2f}% utilization, more than "
                     f"{100 * args.held_range:.1f} points from {100 * args.utilization:.1f}%")
        utilization_tolerance = args.held_range

    die_width = to_nm(core_width + 2 * CORE_MARGIN)
    die_height = to_nm(core_height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, to_nm(CORE_MARGIN + core_width), to_nm(CORE_MARGIN + core_height))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = "generated by flow/floorplan.py"

    (out / "floorplan.mk").write_text(
        f"# {generator}\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    grid = upper_grid(plan["phy_box"])
    write_tcl(out / "floorplan.tcl", generator, args, core, die_width, die_height, plan, grid,
              utilization, utilization_tolerance)
    write_bumps(out / "bumps.toml", generator, die_width, die_height, grid, plan["phy_box"])
    # sign-off reads the four-class layout, so only that map replaces the committed copy
    if args.num_classes == SIGNOFF_CLASSES:
        (SIGNOFF_DIR / "bumps.toml").write_text((out / "bumps.toml").read_text())

    report = [
        f"# {generator}",
        f"num_classes {args.num_classes}",
        f"cells {sum(n for m, n in counts.items() if m not in macro_sizes)}",
        f"flops {flops}",
        f"cell_area_um2 {cell_area:.1f}",
        f"scan_area_um2 {scan_area:.1f}",
        f"taps_estimated {taps}",
        f"macro_area_um2 {macro_area:.1f}",
        f"core_um {core_width:.3f} {core_height:.3f}",
        f"die_um {die_width} {die_height}",
        f"aspect {core_height / core_width:.4f}",
        f"utilization_pct {100 * utilization:.2f}",
        f"utilization_tolerance_pct {100 * utilization_tolerance:.2f}",
    ]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[1:]))


def place_macros(core_width, core_height, classes, ram_width, ram_height,
                 regfile_width, regfile_height, phy_width, phy_height, phy_pins):
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    x1 = x0 + core_width
    y1 = y0 + core_height

    def site_x(value):
        return to_nm(snap_near(value, SITE_WIDTH, x0))

    def site_x_down(value):
        return to_nm(snap_down(value, SITE_WIDTH, x0))

    def track_y(value):
        return to_nm(snap_down(value, M4_PITCH))

    # PHY centred on the south edge, pins on the M5 tracks and origin on a site
    signal_x = [box[0] + (box[2] - box[0]) / 2
                for pin, shapes in phy_pins.items() if pin not in ("VDD", "VSS")
                for layer, box in shapes if layer == "M5"]
    if not signal_x:
        sys.exit("floorplan.py: the PHY LEF has no M5 signal pins")
    pin_phase = round(signal_x[0] % M5_PITCH, 3)
    off_track = [x for x in signal_x if abs(round((x - pin_phase) / M5_PITCH) * M5_PITCH - (x - pin_phase)) > 1e-6]
    if off_track:
        sys.exit("floorplan.py: the PHY's M5 pins are not on one track pitch")
    phy_x = None
    centre = x0 + (core_width - phy_width) / 2
    for step in range(0, 200):
        for candidate in (centre + step * SITE_WIDTH / 2, centre - step * SITE_WIDTH / 2):
            x = site_x(candidate)
            phase = (x + pin_phase - M5_OFFSET) / M5_PITCH
            if abs(phase - round(phase)) < 1e-6:
                phy_x = x
                break
        if phy_x is not None:
            break
    if phy_x is None:
        sys.exit("floorplan.py: no PHY position puts its pins on the M5 tracks")
    phy = (phy_x, y0, phy_width, phy_height, "R0")

    # retry SRAMs two high in the south corners, pins facing the PHY
    east_ram_x = site_x_down(x1 - ram_width)
    upper_ram_y = to_nm(snap_up(y0 + ram_height + RETRY_STACK_GAP, M4_PITCH))
    retry = [
        (x0, y0, ram_width, ram_height, "MY"),
        (x0, upper_ram_y, ram_width, ram_height, "MY"),
        (east_ram_x, y0, ram_width, ram_height, "R0"),
        (east_ram_x, upper_ram_y, ram_width, ram_height, "R0"),
    ]

    # class queues: two columns a side from the north band down, pins facing the centre
    regfile_pitch = to_nm(snap_up(regfile_height + REGFILE_STACK_GAP, M4_PITCH))
    top = track_y(y1 - NORTH_BAND)
    outer_west = open_pin_gcell(x0, regfile_width, False, x0, x1)
    inner_west = open_pin_gcell(site_x(outer_west + regfile_width + REGFILE_CHANNEL), regfile_width, False, x0, x1)
    outer_east = open_pin_gcell(site_x_down(x1 - regfile_width), regfile_width, True, x0, x1)
    inner_east = open_pin_gcell(site_x_down(outer_east - REGFILE_CHANNEL - regfile_width), regfile_width, True, x0, x1)
    columns = [(outer_west, "MY"), (inner_west, "MY"), (inner_east, "R0"), (outer_east, "R0")]
    classes_slots = []
    for queue in range(classes):
        y = to_nm(top - (queue + 1) * regfile_pitch)
        for slice_index in range(4):
            x, orient = columns[slice_index]
            classes_slots.append((x, y, regfile_width, regfile_height, orient))
    column_bottom = top - classes * regfile_pitch
    if column_bottom < upper_ram_y + ram_height + RETRY_GAP:
        needed = NORTH_BAND + classes * regfile_pitch + RETRY_GAP + (upper_ram_y - y0) + ram_height
        sys.exit(f"floorplan.py: at {classes} classes the macro columns need a core {needed:.1f} um high, "
                 f"and the utilization gives {core_height:.1f} um")

    # ingress queue in the north centre, slices 0 and 1 west of the middle
    middle = x0 + core_width / 2
    ingress_y = to_nm(top - regfile_pitch)
    slice1 = open_pin_gcell(site_x_down(middle - INGRESS_GAP / 2 - regfile_width), regfile_width, False, x0, x1)
    slice0 = open_pin_gcell(site_x_down(slice1 - REGFILE_CHANNEL - regfile_width), regfile_width, False, x0, x1)
    slice2 = open_pin_gcell(site_x(middle + INGRESS_GAP / 2), regfile_width, True, x0, x1)
    slice3 = open_pin_gcell(site_x(slice2 + regfile_width + REGFILE_CHANNEL), regfile_width, True, x0, x1)
    ingress = [(slice0, ingress_y, regfile_width, regfile_height, "MY"),
               (slice1, ingress_y, regfile_width, regfile_height, "MY"),
               (slice2, ingress_y, regfile_width, regfile_height, "R0"),
               (slice3, ingress_y, regfile_width, regfile_height, "R0")]
    if slice0 < inner_west + regfile_width + REGFILE_CHANNEL or \
            slice3 + regfile_width > inner_east - REGFILE_CHANNEL:
        sys.exit("floorplan.py: the ingress queue does not fit between the class columns")

    # pin channels on the pin side of each regfile column
    channels = []
    channels.append((to_nm(outer_west + regfile_width), to_nm(column_bottom), inner_west, top))
    channels.append((to_nm(inner_east + regfile_width), to_nm(column_bottom), outer_east, top))
    channels.append((to_nm(slice0 + regfile_width), ingress_y, slice1, to_nm(ingress_y + regfile_height)))
    channels.append((to_nm(slice2 + regfile_width), ingress_y, slice3, to_nm(ingress_y + regfile_height)))
    # The inner columns face the core, where the class read multiplexers gather at the pins and
    # global routing overflowed over the macros' edge, so their faces are kept half empty too
    channels.append((to_nm(inner_west + regfile_width), to_nm(column_bottom),
                     to_nm(inner_west + regfile_width + PIN_FACE), top))
    channels.append((to_nm(inner_east - PIN_FACE), to_nm(column_bottom), inner_east, top))

    phy_box = (phy_x, y0, to_nm(phy_x + phy_width), to_nm(y0 + phy_height))
    halo_box = (to_nm(max(x0, phy_x - PHY_HALO)), y0,
                to_nm(min(x1, phy_x + phy_width + PHY_HALO)), to_nm(y0 + phy_height + PHY_HALO))
    # test pins in the flanks between the retry SRAMs and the PHY's halo
    south_west = (to_nm(x0 + ram_width + PIN_CLEARANCE), to_nm(halo_box[0] - PIN_CLEARANCE))
    south_east = (to_nm(halo_box[2] + PIN_CLEARANCE), to_nm(east_ram_x - PIN_CLEARANCE))
    north = (to_nm(x0 + PIN_CORNER_KEEPOUT), to_nm(x1 - PIN_CORNER_KEEPOUT))
    return {
        "phy": phy, "retry": retry, "classes": classes_slots, "ingress": ingress,
        "all": [phy] + retry + classes_slots + ingress,
        "channels": channels, "phy_box": phy_box, "halo_box": halo_box,
        "north": north, "south_west": south_west, "south_east": south_east,
    }


def upper_grid(phy_box):
    # M9 straps of VDD at the offset, VSS half a pitch on, so a bump lands on a strap of its own net
    offset = STRAP_PITCH / 2
    return {
        "width": STRAP_WIDTH,
        "pitch": STRAP_PITCH,
        "vdd_offset": offset,
        "vss_offset": offset + STRAP_PITCH / 2,
        "stitch_width": STITCH_WIDTH,
        "stitch_pitch": STITCH_PITCH,
        "opening": phy_box,
    }


def write_tcl(path, generator, args, core, die_width, die_height, plan, grid, utilization, tolerance):
    def slots(entries):
        return " ".join("{%s %s %s}" % (x, y, orient) for x, y, _, _, orient in entries)

    def box(entry):
        return " ".join(str(v) for v in entry)

    lines = [
        f"# {generator}",
        f"set floorplan(num_classes) {args.num_classes}",
        f"set floorplan(utilization) {args.utilization}",
        f"set floorplan(aspect) {args.aspect}",
        f"set floorplan(expected_utilization) {utilization:.5f}",
        f"set floorplan(utilization_tolerance) {tolerance:.5f}",
        f"set floorplan(die) {{0 0 {die_width} {die_height}}}",
        f"set floorplan(core) {{{box(core)}}}",
        f"set floorplan(phy) {{{slots([plan['phy']])}}}",
        f"set floorplan(phy_box) {{{box(plan['phy_box'])}}}",
        f"set floorplan(phy_halo) {{{box(plan['halo_box'])}}}",
        f"set floorplan(retry_slots) {{{slots(plan['retry'])}}}",
        f"set floorplan(ingress_slots) {{{slots(plan['ingress'])}}}",
        f"set floorplan(class_slots) {{{slots(plan['classes'])}}}",
        "set floorplan(channels) {%s}" % " ".join("{%s}" % box(c) for c in plan["channels"]),
        f"set floorplan(north_pins) {{{box(plan['north'])}}}",
        f"set floorplan(south_west_pins) {{{box(plan['south_west'])}}}",
        f"set floorplan(south_east_pins) {{{box(plan['south_east'])}}}",
        f"set floorplan(strap_width) {grid['width']}",
        f"set floorplan(strap_pitch) {grid['pitch']}",
        f"set floorplan(vdd_strap_offset) {grid['vdd_offset']}",
        f"set floorplan(vss_strap_offset) {grid['vss_offset']}",
        f"set floorplan(stitch_width) {grid['stitch_width']}",
        f"set floorplan(stitch_pitch) {grid['stitch_pitch']}",
        f"set floorplan(grid_opening) {{{box(grid['opening'])}}}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_bumps(path, generator, die_width, die_height, grid, opening):
    # Both nets share each row of bumps, and the first row sits just clear of the opening,
    # because the PHY draws a third of the macro power from the straps above its face
    half = BUMP_PAD / 2
    first_vdd = grid["vdd_offset"] + math.ceil((half - grid["vdd_offset"]) / grid["pitch"]) * grid["pitch"]
    first_row = opening[3] + half
    while first_row - BUMP_PITCH - half >= 0:
        first_row -= BUMP_PITCH
    lines = [f"# {generator}", "[power]"]
    for net, offset, shift in (("VDD", grid["vdd_offset"], 0.0), ("VSS", grid["vss_offset"], BUMP_PITCH / 2)):
        points = []
        x = first_vdd + shift
        while x + half <= die_width:
            y = first_row
            while y + half <= die_height:
                # on the nanometre grid, or a pad that abuts the opening reads as inside it
                pad = tuple(to_nm(v) for v in (x - half, y - half, x + half, y + half))
                clear = (pad[2] <= opening[0] or pad[0] >= opening[2]
                         or pad[3] <= opening[1] or pad[1] >= opening[3])
                if clear:
                    strap = math.ceil((pad[0] - offset) / grid["pitch"])
                    while offset + strap * grid["pitch"] <= pad[2]:
                        strap_x = offset + strap * grid["pitch"]
                        point_y = pad[1] + BUMP_POINT_STEP / 2
                        while point_y < pad[3]:
                            points.append((strap_x, point_y))
                            point_y += BUMP_POINT_STEP
                        strap += 1
                y += BUMP_PITCH
            x += BUMP_PITCH
        if not points:
            sys.exit(f"floorplan.py: no bump of {net} fits the die")
        entries = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [{entries}]")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
