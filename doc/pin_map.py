#!/usr/bin/env python3
"""Pin tables of d2d_adapter for the integration notes, from its final DEF and the PHY's LEF."""

import argparse
import re
import sys
from pathlib import Path

PHY_INSTANCE = "u_phy"
PHY_MACRO = "d2d_phy"
BEGIN = ".. begin pin tables"
END = ".. end pin tables"
PIN_LAYER = "M5"
SUPPLIES = ("VDD", "VSS")

NORTH_CONTROL = ["tx_valid", "tx_ready", "tx_cfg", "tx_cfg_ready", "tx_credit", "credit_reset",
                 "rx_valid", "rx_class", "rx_last", "rx_abort", "rx_cfg", "rx_credit", "fwd_clk"]
SOUTH_CONTROL = ["refclk", "rst_n", "scan_clk", "scan_en", "test_mode"]
PHY_CONTROL = ["tx_valid", "tx_start", "retrain", "refclk", "lclk", "rx_valid", "rx_start", "link_up"]


class PinError(Exception):
    pass


def split_name(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        raise PinError(f"cannot read the pin name {name}")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not units or not area or not section:
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in area.groups())

    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not head:
            raise PinError(f"cannot read the DEF pin entry: {entry.strip()[:80]}")
        name = head.group(1)
        if name in SUPPLIES:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not direction or len(layers) != 1 or not place:
            raise PinError(f"pin {name} has no direction, no placement, or more than one shape")
        layer, x0, y0, x1, y1 = layers[0]
        if layer != PIN_LAYER or place.group(3) != "N":
            raise PinError(f"pin {name} is on {layer} in orientation {place.group(3)}, not on {PIN_LAYER} in N")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        pins[name] = {
            "direction": direction.group(1).lower(),
            "x": x + (int(x0) + int(x1)) / 2 / scale,
            "y": y,
            "size": ((int(x1) - int(x0)) / scale, (int(y1) - int(y0)) / scale),
        }
    if len(pins) + len(SUPPLIES) != int(section.group(1)):
        raise PinError(f"PINS gives {section.group(1)} pins, {len(pins)} signal pins were read")

    component = re.search(r"^\s*-\s+%s\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
                          % (PHY_INSTANCE, PHY_MACRO), text, re.M)
    if not component:
        raise PinError(f"{path} does not place {PHY_INSTANCE} ({PHY_MACRO})")
    phy = (int(component.group(1)) / scale, int(component.group(2)) / scale, component.group(3))
    return die, pins, phy


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\s*$" % (macro, macro), text, re.S | re.M)
    if not body:
        raise PinError(f"{path} has no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(float(value) for value in words[1:5]))
        if not shapes:
            raise PinError(f"{macro} pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = shapes
    if not size or not pins:
        raise PinError(f"MACRO {macro} has no SIZE or no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def bits_of(pins, base):
    found = {}
    for name in pins:
        stem, index = split_name(name)
        if stem == base:
            found[index] = name
    return found


def span(values):
    low = min(values)
    high = max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def bus_label(base, indices):
    if indices == [None]:
        return f"``{base}``"
    return f"``{base}[{max(indices)}:{min(indices)}]``" if len(indices) > 1 else f"``{base}[{indices[0]}]``"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def north_tables(die, pins):
    north = {name: pin for name, pin in pins.items() if pin["y"] > die[3] / 2}
    order = sorted(north, key=lambda name: north[name]["x"])
    position = {name: index for index, name in enumerate(order)}
    tx = bits_of(north, "tx_data")
    rx = bits_of(north, "rx_data")
    if len(tx) != len(rx) or len(tx) % 8:
        raise PinError("the north edge does not hold whole bytes of tx_data and rx_data")

    # each byte slice holds its eight tx_data bits and then its eight rx_data bits, side by side
    rows = []
    for byte in range(len(tx) // 8):
        group = [tx[8 * byte + bit] for bit in range(8)] + [rx[8 * byte + bit] for bit in range(8)]
        places = [position[name] for name in group]
        if places != list(range(places[0], places[0] + 16)):
            raise PinError(f"byte {byte} of tx_data and rx_data is not one contiguous run of pins")
        rows.append([str(byte),
                     bus_label("tx_data", [8 * byte + bit for bit in range(8)]),
                     span([north[name]["x"] for name in group[:8]]),
                     bus_label("rx_data", [8 * byte + bit for bit in range(8)]),
                     span([north[name]["x"] for name in group[8:]])])

    control_rows = []
    placed = set(tx.values()) | set(rx.values())
    control_names = [name for name in order if name not in placed]
    for base in sorted({split_name(name)[0] for name in control_names},
                       key=lambda stem: min(north[name]["x"] for name in control_names
                                            if split_name(name)[0] == stem)):
        if base not in NORTH_CONTROL:
            raise PinError(f"unexpected port {base} on the north edge")
        members = [name for name in control_names if split_name(name)[0] == base]
        indices = [split_name(name)[1] for name in members]
        control_rows.append([bus_label(base, sorted(indices)), north[members[0]]["direction"],
                             span([north[name]["x"] for name in members])])
    missing = set(NORTH_CONTROL) - {split_name(name)[0] for name in control_names}
    if missing:
        raise PinError("north control ports missing: " + " ".join(sorted(missing)))

    steps = {}
    for left, right in zip(order, order[1:]):
        step = round(north[right]["x"] - north[left]["x"], 3)
        steps[step] = steps.get(step, 0) + 1
    width, depth = north[order[0]]["size"]
    summary = (f"The north edge holds {len(order)} pins on {PIN_LAYER}, each {width:.3f} um wide and "
               f"{depth:.3f} um deep from the edge, with centres at y = {north[order[0]]['y']:.3f} um and "
               f"from x = {north[order[0]]['x']:.3f} to {north[order[-1]]['x']:.3f} um. Neighbouring pins are "
               + " or ".join(f"{step:.3f} um" for step in sorted(steps)) + " apart ("
               + ", ".join(f"{count} steps of {step:.3f} um" for step, count in sorted(steps.items())) + ").")
    byte_table = table("North edge, data by byte slice (x of pin centres, um)",
                       ["Byte", "Transmit bits", "x", "Receive bits", "x"], rows, [8, 22, 20, 22, 20])
    control_table = table("North edge, control in the centre (x of pin centres, um)",
                          ["Port", "Direction", "x"], control_rows, [40, 20, 40])
    return summary, byte_table, control_table


def south_tables(die, pins):
    south = {name: pin for name, pin in pins.items() if pin["y"] < die[3] / 2}
    scan_in = bits_of(south, "scan_in")
    scan_out = bits_of(south, "scan_out")
    if sorted(scan_in) != sorted(scan_out):
        raise PinError("scan_in and scan_out do not pair up on the south edge")
    chain_rows = [[str(chain), f"{south[scan_in[chain]]['x']:.3f}", f"{south[scan_out[chain]]['x']:.3f}"]
                  for chain in sorted(scan_in)]
    control_rows = []
    for name in sorted(SOUTH_CONTROL, key=lambda name: south[name]["x"] if name in south else 0.0):
        if name not in south:
            raise PinError(f"{name} is not on the south edge")
        control_rows.append([f"``{name}``", south[name]["direction"], f"{south[name]['x']:.3f}"])
    known = set(scan_in.values()) | set(scan_out.values()) | set(SOUTH_CONTROL)
    extra = sorted(set(south) - known)
    if extra:
        raise PinError("unexpected ports on the south edge: " + " ".join(extra))
    first = min(south.values(), key=lambda pin: pin["x"])
    summary = (f"The south edge holds {len(south)} pins on {PIN_LAYER} with centres at "
               f"y = {first['y']:.3f} um, in two groups beside the PHY.")
    chains = table("South edge, scan chains (x of pin centres, um)",
                   ["Chain", "``scan_in``", "``scan_out``"], chain_rows, [20, 40, 40])
    controls = table("South edge, clock, reset and test control (x of pin centres, um)",
                     ["Port", "Direction", "x"], control_rows, [40, 20, 40])
    return summary, chains + [""] + controls


def phy_table(phy, phy_lef):
    x0, y0, orient = phy
    if orient != "N":
        raise PinError(f"{PHY_INSTANCE} is placed in {orient}; the table assumes N")
    (width, height), pins = read_lef(phy_lef, PHY_MACRO)

    def centres(name):
        return [x0 + (shape[1] + shape[3]) / 2 for shape in pins[name] if shape[0] == PIN_LAYER]

    tx = bits_of(pins, "tx_data")
    rx = bits_of(pins, "rx_data")
    half = len(tx) // 2

    # along the face, each transmit byte is followed by the receive byte of the same number
    signals = sorted((name for name in pins if name not in SUPPLIES), key=lambda name: centres(name)[0])
    data = [name for name in signals if split_name(name)[0] in ("tx_data", "rx_data")]
    expected = [name for byte in range(len(tx) // 8)
                for name in [tx[8 * byte + bit] for bit in range(8)] + [rx[8 * byte + bit] for bit in range(8)]]
    if data != expected:
        raise PinError(f"the data pins of {PHY_MACRO} do not alternate by byte along its face")
    rows = []
    for label, low, high in (("bytes 0 to 15, west half", 0, half), ("bytes 16 to 31, east half", half, len(tx))):
        names = [tx[bit] for bit in range(low, high)] + [rx[bit] for bit in range(low, high)]
        rows.append([f"``tx_data[{high - 1}:{low}]``, ``rx_data[{high - 1}:{low}]``, {label}",
                     span([x for name in names for x in centres(name)])])
    for name in PHY_CONTROL:
        if name not in pins:
            raise PinError(f"{PHY_MACRO} has no pin {name}")
        rows.append([f"``{name}``", span(centres(name))])
    for name in SUPPLIES:
        rows.append([f"``{name}`` ({len(centres(name))} pins)",
                     ", ".join(f"{x:.3f}" for x in sorted(centres(name)))])
    signal_depth = min(shape[4] - shape[2] for name in pins if name not in SUPPLIES for shape in pins[name])
    summary = (f"The PHY ({width:g} x {height:g} um) stands at ({x0:.3f}, {y0:.3f}) um in orientation {orient}. "
               f"Its pins lie on its north face on {PIN_LAYER}, reaching {signal_depth:.3f} um into the macro "
               f"from y = {y0 + height:.3f} um. Each transmit byte is followed by the receive byte of the same "
               f"number.")
    return summary, table("PHY face (x of pin centres in the block, um)", ["Pins", "x"], rows, [60, 40])


def render(run, def_path, phy_lef):
    die, pins, phy = read_def(def_path)
    north_summary, byte_table, control_table = north_tables(die, pins)
    south_summary, south_rows = south_tables(die, pins)
    phy_summary, phy_rows = phy_table(phy, phy_lef)
    lines = [BEGIN, f".. generated by doc/pin_map.py from the final DEF of run {run}; edit the script, not the tables",
             "", north_summary, ""]
    lines += byte_table + [""] + control_table + ["", south_summary, ""] + south_rows
    lines += ["", phy_summary, ""] + phy_rows + ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--run", required=True, help="run that built the DEF, as named in runs/")
    parser.add_argument("--update", help="document whose pin tables are replaced")
    args = parser.parse_args()

    try:
        block = render(args.run, args.def_path, args.phy_lef)
    except (PinError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    if not args.update:
        sys.stdout.write(block)
        return 0
    document = Path(args.update).read_text()
    start = document.find(BEGIN)
    stop = document.find(END)
    if start < 0 or stop < start or document.count(BEGIN) != 1:
        print(f"pin_map: {args.update} has no single '{BEGIN}' ... '{END}' block", file=sys.stderr)
        return 1
    stop = document.find("\n", stop) + 1 or len(document)
    Path(args.update).write_text(document[:start] + block + document[stop:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
