import argparse
import collections
import io
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_roles  # noqa: E402

COLUMNS = ["buffer", "endpoint", "startpoint", "launch_pin", "launch", "capture_pin", "capture", "crpr", "library",
           "other", "required", "arrival", "slack", "padding", "padded_by", "setup_slack"]
NUMBERS = ["launch", "capture", "crpr", "library", "other", "required", "arrival", "slack", "padding", "padded_by"]
FLOW_VIEWS = ["func_fast", "func_slow"]
SHIFT_VIEWS = ["shift_fast", "shift_slow"]
NOMINAL_VIEW = "func_fast_nominal"
PHYSICAL_ROLES = ["filler", "decap", "taps and end caps"]

CAUSES = [
    "scan hop, capture later than launch",
    "scan hop, short across leaves",
    "scan hop on one leaf",
    "data path between clock branches",
    "data path, short",
    "memory pins, memory clock later",
    "memory pins, library hold",
    "north inputs, needed in func at -min 0",
    "north inputs, for the shift budget",
    "north outputs against fwd_clk",
    "receive capture against the PHY launch",
    "PHY transmit pins",
    "clock gate enables",
    "other endpoints",
    "no constrained path",
]
LISTING_COLUMNS = ["buffer", "group", "cause", "mW", "stage", "relation", "binding", "skew_fast", "arrival_fast",
                   "without_fast", "need_fast", "need_slow", "need_shift", "launch_gate", "capture_gate", "endpoint"]
SKEW_BINS = [(-1e9, 0, "below 0"), (0, 5, "0 to 5"), (5, 10, "5 to 10"), (10, 20, "10 to 20"), (20, 30, "20 to 30"),
             (30, 1e9, "30 and more")]


def fail(message):
    sys.exit(f"hold_causes: FAIL, {message}")


def read_timing(path, key="buffer"):
    if not os.path.exists(path):
        fail(f"no timing table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not those of flow/hold_paths.tcl")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            row["constrained"] = row["endpoint"] != "-"
            if row["constrained"]:
                try:
                    for name in NUMBERS:
                        row[name] = float(row[name])
                    row["setup_slack"] = None if row["setup_slack"] == "-" else float(row["setup_slack"])
                except ValueError:
                    fail(f"{path} line {number} holds a value that is not a number: {line.strip()}")
            if row[key] in rows:
                fail(f"{path} names {key} {row[key]} twice")
            rows[row[key]] = row
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    if not os.path.exists(path):
        fail(f"no power figures {path}")
    with open(path) as report:
        try:
            entries = json.load(report)
        except json.JSONDecodeError as error:
            fail(f"{path} is not a power report of instances: {error}")
    if not isinstance(entries, list) or not entries:
        fail(f"{path} holds no list of instances")
    power = {}
    for entry in entries:
        if not isinstance(entry, dict) or "name" not in entry or "total" not in entry:
            fail(f"{path} has an entry without name or total: {entry}")
        try:
            power[cell_roles.plain(entry["name"])] = float(entry["total"])
        except (TypeError, ValueError):
            fail(f"{path} gives {entry['name']} a total that is not a number: {entry['total']}")
    return power


def read_power_total(path):
    """the controlled power at the workload in the power check's table by group, mW"""
    if not os.path.exists(path):
        fail(f"no power report {path}")
    with open(path) as report:
        text = report.read()
    match = re.search(r"^controlled \(the timer's total\)\s+([\d.]+)\s+[\d.]+$", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no line of the controlled power at the workload")
    return float(match.group(1))


def read_instances(path):
    if not os.path.exists(path):
        fail(f"no instance listing {path}")
    roles = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path} line {number} is not of name, master and role")
            roles[cell_roles.plain(fields[0])] = fields[2]
    buffers = [name for name, role in roles.items() if role == "hold repair, added"]
    if not buffers:
        fail(f"no hold buffers in {path}")
    return buffers, roles


def read_layout(cells_path, nets_path):
    for path in (cells_path, nets_path):
        if not os.path.exists(path):
            fail(f"no file {path}")
    try:
        cells = cell_roles.read_cells(cells_path)
    except ValueError as error:
        fail(f"{cells_path} has a line that is not of name, master, type and area ({error})")
    try:
        layout = cell_roles.Layout(nets_path, cells)
    except ValueError as error:
        fail(f"{nets_path} has a line that is not of kind, owner, pin, direction and net ({error})")
    except KeyError as error:
        fail(f"{nets_path} names an instance that is not in {cells_path}: {error}")
    return cells, layout


def read_names(path):
    if not os.path.exists(path):
        fail(f"no listing {path}")
    with open(path) as listing:
        return {cell_roles.plain(line.split("\t")[0]) for line in listing if line.strip()}


def named(item, what):
    if "=" not in item:
        fail(f"{what} {item} is not named as LABEL=FILE")
    return item.split("=", 1)


def clock_branch(layout, pin):
    """leaf net, clock gates from the leaf up, and what the walk ended on"""
    if "/" not in pin:
        return None, [], "port"
    owner, name = pin.rsplit("/", 1)
    if owner not in layout.pins or name not in layout.pins[owner]:
        return None, [], "unknown"
    net = layout.pins[owner][name][1]
    leaf = net
    gates = []
    for _ in range(200):
        driver = layout.driver.get(net)
        if driver is None:
            return leaf, gates, "undriven"
        source, _ = driver
        if source == "port":
            return leaf, gates, "port"
        master = layout.master(source)
        if master.startswith("ICG"):
            gates.append(source)
            net = layout.pins[source]["CLK"][1]
        elif cell_roles.BUFFER.match(master):
            net = layout.inputs(source)[0]
        else:
            return leaf, gates, source
    return leaf, gates, "loop"


def relation(launch, capture):
    if launch[2] == "port" and launch[0] is None:
        return "from a port"
    if capture[0] is None:
        return "to a port"
    if launch[0] == capture[0]:
        return "one leaf"
    launch_gate = launch[1][0] if launch[1] else None
    capture_gate = capture[1][0] if capture[1] else None
    if launch_gate == capture_gate:
        return "same branch, across leaves" if launch_gate else "root, across leaves"
    if launch_gate and capture_gate:
        return "different gated branches"
    return "root to gated" if capture_gate else "gated to root"


def terms(row, margin):
    skew = row["capture"] - row["crpr"] - row["launch"]
    without = row["arrival"] - row["launch"] - row["padding"]
    short = row["library"] + row["other"] + margin - without
    return {"skew": skew, "without": without, "short": short, "need": skew + short}


def cause_of(group, rel, view):
    skew_leads = view["skew"] > 0 and view["skew"] >= view["short"]
    if group.startswith("scan path") or group.startswith("data and scan path"):
        if rel == "one leaf":
            return "scan hop on one leaf"
        return "scan hop, capture later than launch" if skew_leads else "scan hop, short across leaves"
    if group.startswith("data path"):
        branches = rel in ("different gated branches", "root to gated", "gated to root")
        return "data path between clock branches" if branches and skew_leads else "data path, short"
    if group == "memory pins":
        return "memory pins, memory clock later" if skew_leads else "memory pins, library hold"
    if group == "input ports to registers":
        return None
    if group == "registers to output ports":
        return "north outputs against fwd_clk"
    if group == "phy receive pins to capture registers":
        return "receive capture against the PHY launch"
    if group == "phy transmit pins":
        return "PHY transmit pins"
    if group == "clock gate enables":
        return "clock gate enables"
    return "other endpoints"


def needed(view, buffer_delay, count, relief=0.0):
    """share of a path's buffers still needed when its need falls by relief ps"""
    if count <= 0 or buffer_delay <= 0:
        return 1.0
    return min(1.0, math.ceil(max(view["need"] - relief, 0.0) / buffer_delay - 1e-9) / count)


def table(rows, header, out):
    cell_roles.table(rows, header, out)


def median(values):
    values = list(values)
    return f"{statistics.median(values):.1f}" if values else "-"


def unit_of(pin):
    """the memory or unit that a pin belongs to, with generate indices of classes and slices folded"""
    owner = pin.rsplit("/", 1)[0] if "/" in pin else f"port {pin.split('[')[0]}"
    for marker in (".gen_slice", ".gen_sram", ".gen_queue[", ".u_macro"):
        if marker in owner:
            owner = owner[:owner.index(marker)] + " memory"
            break
    else:
        owner = owner.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", owner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="connectivity of the final layout (flow/cell_roles.tcl)")
    parser.add_argument("--cells", required=True, help="cells of the final layout (flow/cell_roles.tcl)")
    parser.add_argument("--instances", required=True, help="role of each instance (flow/cell_roles.py --instances)")
    parser.add_argument("--timing", action="append", required=True, metavar="MODE_CORNER=TABLE")
    parser.add_argument("--all", action="append", default=[], metavar="MODE_CORNER=TABLE",
                        help="every scan and memory input by its worst hold path (flow/hold_paths.tcl HOLD_ALL_OUT)")
    parser.add_argument("--added", action="append", default=[], metavar="STAGE=CELLS",
                        help="cells of each stage in flow order, to name the stage that added each buffer")
    parser.add_argument("--power", help="power of each instance at the workload (checks/power_window.py, instances.json)")
    parser.add_argument("--power-report", help="the power check's report that the --power figures add up to")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the flow's repair, ps")
    parser.add_argument("--tightening", type=float, required=True, help="the layout sessions' cut of the input -min, ps")
    parser.add_argument("--setup-watch", type=float, required=True,
                        help="setup slack at SS under which the buffers on a path are counted, ps")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--buffers-out", help="one line per buffer with its group and cause")
    parser.add_argument("--baseline", help="the --buffers-out listing of an earlier layout")
    args = parser.parse_args()

    buffers, roles = read_instances(args.instances)
    cells, layout = read_layout(args.cells, args.nets)
    if set(roles) != set(cells):
        fail(f"{args.instances} and {args.cells} are not of the same layout: {len(set(roles) ^ set(cells))} instances "
             f"are in one alone, such as {sorted(set(roles) ^ set(cells))[0]}")

    views = {}
    for item in args.timing:
        label, path = named(item, "timing table")
        views[label] = read_timing(path)
        listed = set(views[label])
        if listed != set(buffers):
            extra = sorted(listed - set(buffers))
            absent = sorted(set(buffers) - listed)
            fail(f"timing table {label} lists {len(extra)} buffers that are not hold buffers and misses {len(absent)}, "
                 f"such as {(extra + absent)[0]}")
    for label in FLOW_VIEWS + SHIFT_VIEWS:
        if label not in views:
            fail(f"no timing table {label}")

    # power of the same layout: every instance but the physical ones has a figure, and no other
    power = None
    if args.power_report and not args.power:
        fail("a power report needs the power figures of its instances (--power)")
    if args.power:
        power = read_power(args.power)
        unknown = [name for name in power if name not in roles]
        unpowered = [name for name, role in roles.items() if name not in power and role not in PHYSICAL_ROLES]
        if unknown or unpowered:
            fail(f"{args.power} is not of this layout: {len(unknown)} of its instances are not in {args.instances}, "
                 f"and {len(unpowered)} instances of the layout have no figure, such as {(unknown + unpowered)[0]}")
        if args.power_report:
            total = read_power_total(args.power_report)
            summed = sum(power.values()) * 1e3
            if abs(summed - total) > 0.001:
                fail(f"the figures of {args.power} add up to {summed:.3f} mW, {args.power_report} gives {total:.3f} mW")

    def mw(value):
        return f"{value:.3f}" if power is not None else "-"

    # buffers of an earlier layout, read ahead of any output
    if args.baseline:
        if not os.path.exists(args.baseline):
            fail(f"no listing of an earlier layout {args.baseline}")
        before = collections.defaultdict(lambda: [0, 0.0])
        before_measured = True
        seen = set()
        with open(args.baseline) as listing:
            header = listing.readline().rstrip("\n").split("\t")
            if header != LISTING_COLUMNS:
                fail(f"{args.baseline} is not a listing of --buffers-out")
            for number, line in enumerate(listing, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(LISTING_COLUMNS):
                    fail(f"{args.baseline} line {number} has {len(fields)} fields, not {len(LISTING_COLUMNS)}")
                if fields[0] in seen:
                    fail(f"{args.baseline} names buffer {fields[0]} twice")
                seen.add(fields[0])
                if fields[3] == "-":
                    before_measured = False
                else:
                    try:
                        before[(fields[1], fields[2])][1] += float(fields[3])
                    except ValueError:
                        fail(f"{args.baseline} line {number} has no power figure: {line.strip()}")
                before[(fields[1], fields[2])][0] += 1
        if not seen:
            fail(f"{args.baseline} lists no buffers")

    # stage that added each buffer
    added = {}
    for item in args.added:
        stage, path = named(item, "stage listing")
        for name in read_names(path):
            added.setdefault(name, stage)
    if args.added:
        unplaced = [name for name in buffers if name not in added]
        if unplaced:
            fail(f"{len(unplaced)} hold buffers in no stage listing, such as {unplaced[0]}")

    # every buffer with its group, clock relation, terms and cause
    records = {}
    for name in buffers:
        group, _ = cell_roles.hold_group(layout, name)
        rows = {label: views[label][name] for label in views}
        record = {"group": group, "power": power[name] * 1e3 if power is not None else 0.0, "area": cells[name][2],
                  "binding": None, "stage": added.get(name, "-"), "relation": "-", "cause": "no constrained path"}
        records[name] = record
        if not all(row["constrained"] for row in rows.values()):
            continue
        # the flow repairs func alone and covers shift by the tightened input budget, so a buffer is
        # judged by the view of either mode that needs most padding
        view_terms = {label: terms(row, args.margin) for label, row in rows.items()}
        binding = max(FLOW_VIEWS, key=lambda label: view_terms[label]["need"])
        shift = max(SHIFT_VIEWS, key=lambda label: view_terms[label]["need"])
        if view_terms[shift]["need"] > view_terms[binding]["need"] + 0.5:
            binding = shift
        fast = rows["func_fast"]
        launch = clock_branch(layout, fast["launch_pin"])
        capture = clock_branch(layout, fast["capture_pin"]) if fast["capture_pin"] != "-" else (None, [], "port")
        rel = relation(launch, capture)
        cause = cause_of(group, rel, view_terms[binding])
        if cause is None:
            func_need = max(view_terms[label]["need"] for label in FLOW_VIEWS)
            cause = "north inputs, needed in func at -min 0" if func_need > args.tightening else "north inputs, for the shift budget"
        row = rows[binding]
        shift_needs = [view_terms[label]["need"] for label in SHIFT_VIEWS]
        record.update(terms=view_terms, binding=binding, relation=rel, cause=cause, rows=rows,
                      arrival=view_terms[NOMINAL_VIEW]["skew"] if NOMINAL_VIEW in view_terms else None,
                      shift_need=max(shift_needs) if shift_needs else None,
                      launch_gate=launch[1][0] if launch[1] else "root",
                      capture_gate=capture[1][0] if capture[1] else ("port" if capture[0] is None else "root"),
                      delay=row["padding"] / row["padded_by"] if row["padded_by"] else 0.0,
                      count=int(row["padded_by"]))
    timed = [record for record in records.values() if record["binding"]]

    # the report is written only once every table is made
    out = io.StringIO()
    total_power = sum(record["power"] for record in records.values())
    total_area = sum(record["area"] for record in records.values())
    power_text = f"{total_power:.3f} mW at the workload" if power is not None else "power not measured"
    out.write(f"hold buffers of {args.label}: {len(records)}, {total_area:.1f} um2, {power_text}\n")
    out.write(f"views: {', '.join(sorted(views))}; the flow repairs {' and '.join(FLOW_VIEWS)} at a margin of {args.margin:g} ps,\n"
              f"with the input hold budget {args.tightening:g} ps tighter for shift\n")
    binding_counts = collections.Counter(record["binding"] for record in timed)
    out.write("view that needs most padding: " + ", ".join(f"{label} {count}" for label, count in sorted(binding_counts.items())))
    out.write(f"; no constrained path: {len(records) - len(timed)}\n")

    # group and cause
    out.write("\nbuffers by group and cause, with medians in ps at func_fast. skew is the capture arrival less the\n"
              "reconvergence credit and the launch arrival, and arrival is its part without derating. without is the\n"
              "data path less its hold buffers, and need is skew + library hold + uncertainty + margin - without.\n"
              "shift need is the larger need of the shift views on the same path\n\n")
    members_of = collections.defaultdict(list)
    for name, record in records.items():
        members_of[(record["group"], record["cause"])].append(record)
    order = {group: index for index, group in enumerate(cell_roles.HOLD_GROUPS)}

    def group_key(key):
        return (order.get(key[0], 99), CAUSES.index(key[1]) if key[1] in CAUSES else 99)

    rows = []
    for (group, cause), members in sorted(members_of.items(), key=lambda item: group_key(item[0])):
        constrained = [record for record in members if record["binding"]]
        fast = [record["terms"]["func_fast"] for record in constrained]
        rows.append((group, cause, len(members), mw(sum(record['power'] for record in members)),
                     median(term["skew"] for term in fast),
                     median(record["arrival"] for record in constrained if record["arrival"] is not None),
                     median(term["without"] for term in fast),
                     median(record["rows"]["func_fast"]["library"] for record in constrained),
                     median(term["need"] for term in fast),
                     median(record["shift_need"] for record in constrained if record["shift_need"] is not None)))
    rows.append(("total", "", len(records), mw(total_power), "", "", "", "", "", ""))
    table(rows, ("group", "cause", "buffers", "mW", "skew", "arrival", "without", "library hold", "need", "shift need"), out)

    # cause alone, with the stage that added the buffers and the surplus over the need on the final parasitics
    stages = list(dict.fromkeys(named(item, "stage listing")[0] for item in args.added))
    stages = [stage for stage in stages if any(record["stage"] == stage for record in records.values())]
    out.write("\nbuffers by cause. surplus is the share of each path's buffers beyond its need at the view that binds,\n"
              "by the mean delay of the buffers on that path, and setup is the worst func setup slack at SS through\n"
              f"them, with the count of buffers on paths under {args.setup_watch:g} ps\n\n")
    rows = []
    for cause in CAUSES:
        members = [record for record in records.values() if record["cause"] == cause]
        if not members:
            continue
        constrained = [record for record in members if record["binding"]]
        surplus = sum(1.0 - needed(record["terms"][record["binding"]], record["delay"], record["count"]) for record in constrained)
        setups = [record["rows"]["func_slow"]["setup_slack"] for record in constrained
                  if record["rows"]["func_slow"]["setup_slack"] is not None]
        rows.append((cause, len(members), *[sum(1 for record in members if record["stage"] == stage) for stage in stages],
                     f"{sum(record['area'] for record in members):.1f}", mw(sum(record['power'] for record in members)),
                     len({record["rows"]["func_fast"]["endpoint"] for record in constrained}),
                     f"{surplus:.0f}", f"{min(setups):.1f}" if setups else "-", sum(1 for value in setups if value < args.setup_watch)))
    rows.append(("total", len(records), *[sum(1 for record in records.values() if record["stage"] == stage) for stage in stages],
                 f"{total_area:.1f}", mw(total_power), "", "", "", ""))
    table(rows, ("cause", "buffers", *[f"at {stage}" for stage in stages], "area um2", "mW", "endpoints", "surplus",
                 "setup SS", f"under {args.setup_watch:g}"), out)

    # surplus by the stage that added the buffers
    if stages:
        out.write("\nbuffers by the stage that added them, with the surplus that the final parasitics leave\n\n")
        rows = []
        for stage in stages:
            members = [record for record in timed if record["stage"] == stage]
            spare = [1.0 - needed(record["terms"][record["binding"]], record["delay"], record["count"]) for record in members]
            rows.append((stage, len(members), mw(sum(record['power'] for record in members)), f"{sum(spare):.0f}",
                         mw(sum(record['power'] * share for record, share in zip(members, spare)))))
        table(rows, ("stage", "buffers", "mW", "surplus", "mW of surplus"), out)

    # scan hops and data paths by the clock relation of launch and capture
    out.write("\npadded scan hops and data paths by where launch and capture are clocked, at func_fast in ps\n\n")
    rows = []
    relations = collections.defaultdict(list)
    for record in timed:
        if record["group"].startswith("scan") or record["group"].startswith("data"):
            relations[("scan" if record["group"].startswith("scan") else "data", record["relation"])].append(record)
    for (kind, rel), members in sorted(relations.items()):
        skews = [record["terms"]["func_fast"]["skew"] for record in members]
        rows.append((kind, rel, len(members), mw(sum(record['power'] for record in members)), median(skews),
                     median(record["arrival"] for record in members if record["arrival"] is not None), f"{max(skews):.1f}"))
    table(rows, ("paths", "launch and capture", "buffers", "mW", "median skew", "median arrival", "largest skew"), out)

    out.write("\npadded scan hop buffers by skew at func_fast, ps\n\n")
    rows = []
    for low, high, title in SKEW_BINS:
        members = [record for record in timed if record["group"].startswith("scan")
                   and low <= record["terms"]["func_fast"]["skew"] < high]
        rows.append((title, len(members), mw(sum(record['power'] for record in members)),
                     sum(1 for record in members if record["cause"] == "scan hop, capture later than launch")))
    table(rows, ("skew", "buffers", "mW", "of which skew leads"), out)

    out.write("\nclock gates of launch and capture behind the most buffers of scan hops whose capture is later\n\n")
    pairs = collections.defaultdict(list)
    for record in timed:
        if record["cause"] == "scan hop, capture later than launch":
            pairs[(record["launch_gate"], record["capture_gate"])].append(record)
    rows = [(launch, capture, len(members), median(record["terms"]["func_fast"]["skew"] for record in members))
            for (launch, capture), members in sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0]))[:12]]
    table(rows, ("launch gate", "capture gate", "buffers", "median skew"), out)

    # every scan hop and memory input, padded or not
    branch_hops = []
    for item in args.all:
        label, path = named(item, "endpoint table")
        ends = read_timing(path, key="endpoint")
        nominal = None
        if not label.endswith("nominal"):
            match = [other for other in args.all if named(other, "endpoint table")[0] == f"{label}_nominal"]
            nominal = read_timing(named(match[0], "endpoint table")[1], key="endpoint") if match else None
        out.write(f"\nevery scan input and memory input at {label}, padded or not; need is before the hold buffers, and\n"
                  f"padded counts the inputs with a hold buffer on their worst path\n\n")
        groups = collections.defaultdict(list)
        for pin, row in ends.items():
            if not row["constrained"]:
                continue
            launch = clock_branch(layout, row["launch_pin"]) if "/" in row["launch_pin"] else (None, [], "port")
            capture = clock_branch(layout, row["capture_pin"]) if row["capture_pin"] != "-" else (None, [], "port")
            if pin.endswith("/SI"):
                kind = "scan hop" if "/" in row["startpoint"] else "scan input port"
                key = (kind, relation(launch, capture))
            else:
                key = ("memory input", unit_of(pin))
            term = terms(row, args.margin)
            arrival = terms(nominal[pin], args.margin)["skew"] if nominal and pin in nominal and nominal[pin]["constrained"] else None
            groups[key].append((term, row["padded_by"] > 0, arrival))
        rows = []
        for key, members in sorted(groups.items()):
            row = [key[0], key[1], len(members), median(term["skew"] for term, _, _ in members)]
            if nominal:
                row += [median(arrival for _, _, arrival in members if arrival is not None),
                        f"{100 * sum(1 for _, _, arrival in members if arrival is not None and arrival > 0) / len(members):.0f}%"]
            row += [sum(1 for term, _, _ in members if term["need"] > 0), sum(1 for _, padded, _ in members if padded)]
            rows.append(tuple(row))
        header = ["inputs", "launch and capture, or memory", "count", "median skew"]
        if nominal:
            header += ["median arrival", "arrival later"]
        table(rows, tuple(header + ["need over 0", "padded"]), out)
        if label == "func_fast":
            branch_hops = [term["skew"] for (kind, rel), members in groups.items() if kind == "scan hop"
                           and rel == "same branch, across leaves" for term, _, _ in members]

    # what a change at each cause would save, by the same model of buffers per need
    out.write("\nbuffers and power that a change at the cause would save, by a model that takes each path's need\n"
              "at the view that binds and the mean delay of its buffers; modelled is the count that the model\n"
              "gives for the layout as it is\n\n")

    def share(record, relief=0.0):
        return needed(record["terms"][record["binding"]], record["delay"], record["count"], relief)

    def saving(title, select, relief):
        chosen = [record for record in timed if select(record)]
        now = sum(share(record) for record in chosen)
        after = sum(share(record, relief(record)) for record in chosen)
        saved_power = sum(record["power"] * (share(record) - share(record, relief(record))) for record in chosen)
        return (title, len(chosen), mw(sum(record['power'] for record in chosen)), f"{now:.0f}", f"{now - after:.0f}",
                mw(saved_power))

    # hops across leaves of one gated branch, padded or not, give the skew that stitching within a branch leaves
    same_branch = branch_hops or [record["terms"]["func_fast"]["skew"] for record in timed if record["group"].startswith("scan")
                                  and record["relation"] in ("one leaf", "same branch, across leaves")]
    branch_skew = statistics.median(same_branch) if same_branch else 0.0

    def skew(record):
        return record["terms"][record["binding"]]["skew"]

    def arrival(record):
        return record["arrival"] if record["arrival"] is not None else skew(record)

    def shift_relief(record):
        if record["shift_need"] is None:
            return args.tightening
        return max(record["terms"][record["binding"]]["need"] - max(record["shift_need"], record["terms"][record["binding"]]["need"] - args.tightening), 0.0)

    def scan(record):
        return record["group"].startswith("scan")

    rows = [
        saving("scan hops ordered by arrival, so that capture is never later than launch",
               scan, lambda record: max(min(arrival(record), skew(record)), 0.0)),
        saving(f"scan hops kept within one gated branch, at the median skew across its leaves ({branch_skew:.1f} ps)",
               lambda record: scan(record) and record["relation"] not in ("one leaf", "same branch, across leaves"),
               lambda record: max(skew(record) - branch_skew, 0.0)),
        saving("data paths between branches at the median skew of one branch",
               lambda record: record["cause"] == "data path between clock branches",
               lambda record: max(skew(record) - branch_skew, 0.0)),
        saving("memory clocks arriving no later than their launch registers",
               lambda record: record["group"] == "memory pins", lambda record: max(skew(record), 0.0)),
        saving("north inputs repaired against the shift budget itself instead of the tightened -min",
               lambda record: record["group"] == "input ports to registers", shift_relief),
        saving("north input registers clocked no later than the arrival that their budget counts from",
               lambda record: record["group"] == "input ports to registers", lambda record: max(skew(record), 0.0)),
        saving(f"north outputs with fwd_clk at the mean register arrival ({args.tightening:g} ps earlier)",
               lambda record: record["group"] == "registers to output ports", lambda record: args.tightening),
        saving(f"hold margin {args.margin - 5:g} ps instead of {args.margin:g} ps", lambda record: True, lambda record: 5.0),
        saving(f"hold margin {args.margin - 10:g} ps instead of {args.margin:g} ps", lambda record: True, lambda record: 10.0),
        saving("every path padded to its need alone (no surplus)", lambda record: True, lambda record: 0.0),
    ]
    rows[-1] = (rows[-1][0], rows[-1][1], rows[-1][2], rows[-1][3], f"{len(timed) - float(rows[-1][3]):.0f}",
                mw(sum(record['power'] * (1 - share(record)) for record in timed)))
    table(rows, ("change", "buffers on those paths", "mW", "modelled", "saved", "mW saved"), out)

    # against an earlier layout
    if args.baseline:
        def mw_before(value):
            return f"{value:.3f}" if before_measured else "-"

        now = collections.defaultdict(lambda: [0, 0.0])
        for record in records.values():
            now[(record["group"], record["cause"])][0] += 1
            now[(record["group"], record["cause"])][1] += record["power"]
        out.write(f"\nagainst {args.baseline}, by group and cause\n\n")
        rows = []
        for key in sorted(set(before) | set(now), key=group_key):
            rows.append((key[0], key[1], before[key][0], now[key][0], f"{now[key][0] - before[key][0]:+d}",
                         mw_before(before[key][1]), mw(now[key][1])))
        before_count = sum(value[0] for value in before.values())
        rows.append(("total", "", before_count, len(records), f"{len(records) - before_count:+d}",
                     mw_before(sum(value[1] for value in before.values())), mw(total_power)))
        table(rows, ("group", "cause", "before", "now", "change", "mW before", "mW now"), out)
    with open(args.out, "w") as report:
        report.write(out.getvalue())

    if args.buffers_out:
        with open(args.buffers_out, "w") as listing:
            listing.write("\t".join(LISTING_COLUMNS) + "\n")
            for name, record in sorted(records.items()):
                extra = ["-"] * 11
                if record["binding"]:
                    fast, slow = record["terms"]["func_fast"], record["terms"]["func_slow"]
                    extra = [record["relation"], record["binding"], f"{fast['skew']:.2f}",
                             "-" if record["arrival"] is None else f"{record['arrival']:.2f}", f"{fast['without']:.2f}",
                             f"{fast['need']:.2f}", f"{slow['need']:.2f}",
                             "-" if record["shift_need"] is None else f"{record['shift_need']:.2f}",
                             record["launch_gate"], record["capture_gate"], record["rows"]["func_fast"]["endpoint"]]
                listing.write("\t".join([name, record["group"], record["cause"],
                                         f"{record['power']:.6f}" if power is not None else "-", record["stage"]] + extra) + "\n")

    print(f"hold_causes: {len(records)} hold buffers of {args.label} in {len(set(r['cause'] for r in records.values()))} causes, "
          f"{power_text}, report in {args.out}")


if __name__ == "__main__":
    main()
