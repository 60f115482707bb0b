import argparse
import collections
import re
import sys

# repair that runs in each stage of this flow, by the stage labels that the Makefile passes. A
# buffer without a telling name, and a cell resized there, count for that repair
REPAIR_BY_STAGE = {
    "floorplan": "setup repair",
    "place": "design repair",
    "cts": "setup repair",
    "grt": "hold repair",
    "eco": "design repair",
}

ROLES = [
    "logic from synthesis",
    "flops",
    "clock gates",
    "taps and end caps",
    "tie cells",
    "clock tree",
    "port buffers",
    "scan enable tree",
    "setup repair, added",
    "setup repair, resized",
    "hold repair, added",
    "hold repair, resized",
    "design repair, added",
    "design repair, resized",
    "other",
]
EXCLUDED = ["filler", "decap", "macros"]

HOLD_GROUPS = [
    "scan path, one clock leaf",
    "scan path, across leaves",
    "data and scan path, one clock leaf",
    "data and scan path, across leaves",
    "data path, one clock leaf",
    "data path, across leaves",
    "data path through logic",
    "memory pins",
    "memory outputs to registers",
    "phy transmit pins",
    "phy receive pins to capture registers",
    "input ports to registers",
    "registers to output ports",
    "forwarded clock port",
    "clock gate enables",
    "mixed endpoints",
    "no endpoint",
]

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|HB)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STRENGTH = re.compile(r"x(p?\d+)f?_ASAP7_75t_(R|L|SL)$")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                masters[plain(match.group(2))] = match.group(1)
    return masters


def read_cells(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            name, master, kind, area = line.rstrip("\n").split("\t")
            cells[plain(name)] = (master, kind, float(area))
    return cells


def resize_kind(old, new):
    if re.match(r"DFF", old) and re.match(r"SDF", new):
        return "scan swap"
    if THRESHOLD.sub("", old) == THRESHOLD.sub("", new):
        return "threshold"
    if STRENGTH.sub("", old) == STRENGTH.sub("", new):
        return "drive"
    return "function"


class Layout:
    def __init__(self, nets_path, cells):
        self.cells = cells
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(nets_path) as listing:
            for line in listing:
                kind, owner, pin, direction, net = line.rstrip("\n").split("\t")
                owner = plain(owner)
                if kind == "port":
                    if direction == "INPUT":
                        self.driver[net] = ("port", owner)
                    else:
                        self.loads[net].append(("port", owner))
                    continue
                self.pins[owner][pin] = (direction, net)
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_buffer(self, name):
        return BUFFER.match(self.master(name)) is not None

    def outputs(self, name):
        return [net for direction, net in self.pins[name].values() if direction == "OUTPUT"]

    def inputs(self, name):
        return [net for direction, net in self.pins[name].values() if direction == "INPUT"]

    def clock_net(self, name):
        return self.pins[name].get("CLK", (None, None))[1]

    def buffer_tree(self, port):
        found = set()
        pending = [port]
        while pending:
            net = pending.pop()
            for owner, _ in self.loads[net]:
                if owner != "port" and owner not in found and self.is_buffer(owner):
                    found.add(owner)
                    pending.extend(self.outputs(owner))
        return found

    def endpoints(self, name, through_logic=False, limit=2000):
        found = set()
        seen = {name}
        pending = list(self.outputs(name))
        while pending and len(seen) < limit:
            net = pending.pop()
            for owner, pin in self.loads[net]:
                if owner == "port":
                    found.add(("port", pin, None))
                    continue
                master, kind, _ = self.cells[owner]
                if kind == "BLOCK":
                    found.add(("macro", owner, pin))
                elif master.startswith("ICG"):
                    found.add(("clock gate", owner, pin))
                elif SEQUENTIAL.match(master):
                    found.add(("flop", owner, pin))
                elif owner not in seen and (through_logic or self.is_buffer(owner)):
                    seen.add(owner)
                    pending.extend(self.outputs(owner))
        return found

    def startpoint(self, name):
        current = name
        for _ in range(200):
            nets = self.inputs(current)
            if len(nets) != 1 or nets[0] not in self.driver:
                return ("logic", current, None)
            owner, pin = self.driver[nets[0]]
            if owner == "port":
                return ("port", pin, None)
            master, kind, _ = self.cells[owner]
            if kind == "BLOCK":
                return ("macro", owner, pin)
            if SEQUENTIAL.match(master):
                return ("flop", owner, pin)
            if not self.is_buffer(owner):
                return ("logic", owner, pin)
            current = owner
        return ("logic", current, None)

    def cone_starts(self, name, limit=500):
        found = set()
        seen = {name}
        pending = [name]
        while pending and len(seen) < limit:
            for net in self.inputs(pending.pop()):
                owner, _ = self.driver.get(net, (None, None))
                if owner is None:
                    continue
                if owner == "port":
                    found.add("port")
                elif self.cells[owner][1] == "BLOCK":
                    found.add("macro")
                elif SEQUENTIAL.match(self.master(owner)):
                    found.add("flop")
                elif owner not in seen:
                    seen.add(owner)
                    pending.append(owner)
        return found


def history(stages):
    first = {}
    changes = collections.defaultdict(list)
    previous = None
    for label, cells in stages:
        for name, (master, _, area) in cells.items():
            if name not in first:
                first[name] = label
            elif previous is not None and name in previous and previous[name][0] != master:
                changes[name].append((label, previous[name][0], master, area - previous[name][2]))
        previous = cells
    return first, changes


def role(name, cell, first, changes, synthesized, scan_enable, synth_label):
    master, kind, _ = cell
    if kind == "BLOCK":
        return "macros"
    if kind == "CORE_SPACER":
        return "decap" if master.startswith("DECAP") else "filler"
    if kind == "CORE_WELLTAP":
        return "taps and end caps"
    if kind.startswith("CORE_TIE"):
        return "tie cells"
    if name in synthesized:
        if master.startswith("ICG"):
            return "clock gates"
        if SEQUENTIAL.match(master):
            return "flops"
        sized = [change for change in changes.get(name, []) if change[0] != synth_label]
        if not sized:
            return "logic from synthesis"
        repair = REPAIR_BY_STAGE.get(sized[-1][0])
        return f"{repair}, resized" if repair else "other"
    if name.startswith("clkbuf_") or name.startswith("scan_clk_buffer"):
        return "clock tree"
    if name in scan_enable:
        return "scan enable tree"
    if name.startswith("hold"):
        return "hold repair, added"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("load_slew"):
        return "design repair, added"
    if name.startswith("remap"):
        return "setup repair, added"
    repair = REPAIR_BY_STAGE.get(first.get(name))
    return f"{repair}, added" if repair else "other"


def table(rows, header, out):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]+%?|-|", str(row[i])) for row in rows) for i in range(len(header))]
    line = "  ".join(f"{{:>{widths[i]}}}" if numeric[i] else f"{{:<{widths[i]}}}" for i in range(len(header)))
    out.write(line.format(*header) + "\n")
    out.write("  ".join("-" * width for width in widths) + "\n")
    for row in rows:
        out.write(line.format(*row) + "\n")


def hold_group(layout, name):
    # the endpoints behind buffers alone are the short paths that the buffer pads, and only
    # where there are none is the fan-out followed through logic
    ends = layout.endpoints(name) or layout.endpoints(name, through_logic=True)
    start = layout.startpoint(name)
    kinds = {end[0] for end in ends}
    pins = {end[2] for end in ends if end[0] == "flop"}
    leaves = {layout.clock_net(end[1]) for end in ends if end[0] == "flop"}
    same_leaf = start[0] == "flop" and leaves == {layout.clock_net(start[1])}
    if not ends:
        group = "no endpoint"
    elif any(end[0] == "port" and end[1] == "fwd_clk" for end in ends):
        group = "forwarded clock port"
    elif start[0] == "port" or (start[0] == "logic" and "port" in layout.cone_starts(start[1])):
        group = "input ports to registers"
    elif "port" in kinds:
        group = "registers to output ports"
    elif any(end[0] == "macro" and end[1] == "u_phy" for end in ends):
        group = "phy transmit pins"
    elif start[0] == "macro" and start[1] == "u_phy":
        group = "phy receive pins to capture registers"
    elif "macro" in kinds:
        group = "memory pins"
    elif start[0] == "macro":
        group = "memory outputs to registers"
    elif kinds == {"flop"} and start[0] == "flop" and pins == {"SI"}:
        group = "scan path, one clock leaf" if same_leaf else "scan path, across leaves"
    elif kinds == {"flop"} and start[0] == "flop" and pins == {"D", "SI"}:
        group = "data and scan path, one clock leaf" if same_leaf else "data and scan path, across leaves"
    elif kinds == {"flop"} and start[0] == "flop" and pins == {"D"}:
        group = "data path, one clock leaf" if same_leaf else "data path, across leaves"
    elif kinds == {"flop"} and pins == {"D"}:
        group = "data path through logic"
    elif kinds == {"clock gate"}:
        group = "clock gate enables"
    else:
        group = "mixed endpoints"
    return group, ends


def hold_groups(layout, buffers):
    groups = collections.defaultdict(lambda: {"buffers": 0, "area": 0.0, "ends": set()})
    for name in buffers:
        group, ends = hold_group(layout, name)
        entry = groups[group]
        entry["buffers"] += 1
        entry["area"] += layout.cells[name][2]
        entry["ends"].update((end[1], end[2]) for end in ends)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=CELLS")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instances", metavar="FILE")
    args = parser.parse_args()

    synthesized = read_netlist(args.netlist)
    if not synthesized:
        sys.exit(f"cell_roles: FAIL, no instances read from {args.netlist}")
    stages = []
    for item in args.stage:
        label, path = item.split("=", 1)
        stages.append((label, read_cells(path)))
    synth_label, synth_cells = stages[0]
    missing = [name for name in synthesized if name not in synth_cells]
    if missing:
        sys.exit(f"cell_roles: FAIL, {len(missing)} synthesized instances missing from stage {synth_label}, such as {missing[0]}")
    final_label, final_cells = stages[-1]
    layout = Layout(args.nets, final_cells)
    unknown = [name for name in layout.pins if name not in final_cells]
    if unknown:
        sys.exit(f"cell_roles: FAIL, connectivity names {len(unknown)} instances not in stage {final_label}")
    scan_enable = layout.buffer_tree(args.scan_enable)
    first, changes = history(stages)

    def role_of(name, cell):
        return role(name, cell, first, changes, synthesized, scan_enable, synth_label)

    out = open(args.out, "w")

    # roles of the final layout
    counts = collections.Counter()
    areas = collections.Counter()
    for name, cell in final_cells.items():
        label = role_of(name, cell)
        counts[label] += 1
        areas[label] += cell[2]
    unexpected = [label for label in counts if label not in ROLES + EXCLUDED]
    if unexpected:
        sys.exit(f"cell_roles: FAIL, unknown roles {unexpected}")

    # role of each instance of the final layout, one line each
    if args.instances:
        with open(args.instances, "w") as listing:
            for name, cell in final_cells.items():
                listing.write(f"{name}\t{cell[0]}\t{role_of(name, cell)}\n")

    total_cells = sum(counts[label] for label in ROLES)
    total_area = sum(areas[label] for label in ROLES)
    out.write(f"cells of stage {final_label} by role, with filler, decap and macros listed below the totals and not counted in them\n\n")
    rows = [(label, counts[label], f"{areas[label]:.1f}", f"{100 * counts[label] / total_cells:.1f}%",
             f"{100 * areas[label] / total_area:.1f}%") for label in ROLES]
    rows.append(("total", total_cells, f"{total_area:.1f}", "100.0%", "100.0%"))
    rows.extend((label, counts[label], f"{areas[label]:.1f}", "", "") for label in EXCLUDED)
    table(rows, ("role", "cells", "area um2", "cell share", "area share"), out)
    swapped = sum(1 for name in final_cells if any(resize_kind(old, new) == "scan swap" for _, old, new, _ in changes.get(name, [])))
    out.write(f"\nThe flops include {swapped} scan flops swapped in for the synthesized ones, and the scan enable tree has {len(scan_enable)} buffers.\n")

    # cells added and removed, by stage
    out.write("\ncells added and removed at each stage, by role\n\n")
    rows = []
    previous = None
    for label, cells in stages:
        if previous is not None:
            added = collections.Counter()
            added_area = collections.Counter()
            for name, cell in cells.items():
                if name not in previous:
                    group = role_of(name, final_cells.get(name, cell))
                    added[group] += 1
                    added_area[group] += cell[2]
            removed = collections.Counter(role_of(name, cell) for name, cell in previous.items() if name not in cells)
            for group in ROLES + EXCLUDED:
                if added[group] or removed[group]:
                    rows.append((label, group, added[group], f"{added_area[group]:.1f}", removed[group]))
        previous = cells
    table(rows, ("stage", "role", "added", "area um2", "removed"), out)

    # cells resized, by stage
    out.write("\ncells whose master changed at each stage, filler left out\n\n")
    rows = []
    for label, cells in stages[1:]:
        kinds = collections.Counter()
        delta = collections.Counter()
        for name, changed in changes.items():
            for stage, old, new, area in changed:
                if stage != label or cells[name][1] == "CORE_SPACER":
                    continue
                kind = resize_kind(old, new)
                kinds[kind] += 1
                delta[kind == "scan swap"] += area
        rows.append((label, sum(kinds.values()), kinds["scan swap"], kinds["threshold"], kinds["drive"], kinds["function"],
                     f"{delta[True]:+.1f}", f"{delta[False]:+.1f}"))
    table(rows, ("stage", "resized", "scan swap", "threshold", "drive", "function", "swap area um2", "other area um2"), out)

    # hold buffers by the paths they pad
    buffers = [name for name, cell in final_cells.items() if role_of(name, cell) == "hold repair, added"]
    groups = hold_groups(layout, buffers)
    out.write(f"\nhold buffers of stage {final_label} by the endpoints that their fan-out reaches and the startpoint of their fan-in\n\n")
    rows = []
    for group in HOLD_GROUPS:
        entry = groups[group]
        ends = len(entry["ends"])
        rows.append((group, entry["buffers"], f"{entry['area']:.1f}", ends, f"{entry['buffers'] / ends:.1f}" if ends else "-"))
    rows.append(("total", len(buffers), f"{sum(entry['area'] for entry in groups.values()):.1f}",
                 sum(len(entry["ends"]) for entry in groups.values()), ""))
    table(rows, ("group", "buffers", "area um2", "endpoints", "buffers per endpoint"), out)
    out.close()
    print(f"cell_roles: {total_cells} cells in {len(ROLES)} roles, {len(buffers)} hold buffers, report in {args.out}")


if __name__ == "__main__":
    main()
