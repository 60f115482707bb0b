import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import path_classes  # noqa: E402

COLUMNS = ["slack", "endpoint", "startpoint", "launch_clock", "launch_edge", "capture_clock", "launch_latency",
           "capture_latency", "arrival", "required", "cells"]
HEADINGS = ["database", "parasitics", "threshold"]
EDGES = {"rise", "fall"}


class ReadError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")


def read_cells(text, where):
    cells = {}
    for cell in text.split():
        fields = cell.rsplit(":", 2)
        if len(fields) != 3 or not fields[0] or not fields[1] or not fields[2].isdigit():
            raise ReadError(f"{where}: cell '{cell}' is not instance:master:fanout")
        cells[fields[0]] = (fields[1], int(fields[2]))
    return cells


def read_path(fields, where):
    path = dict(zip(COLUMNS, fields))
    for key in ("slack", "arrival", "required"):
        path[key] = number(path[key], where)
    for key in ("launch_latency", "capture_latency"):
        path[key] = None if path[key] == "-" else number(path[key], where)
    if path["launch_edge"] not in EDGES:
        raise ReadError(f"{where}: launch edge '{path['launch_edge']}' not understood")
    for key in ("endpoint", "startpoint", "launch_clock", "capture_clock"):
        if not path[key]:
            raise ReadError(f"{where}: no {key.replace('_', ' ')}")
    path["cells"] = read_cells(path["cells"], where)
    return path


def read_listing(file_name):
    with open(file_name) as handle:
        lines = handle.read().splitlines()
    heading = {}
    paths = {}
    wns = None
    count = None
    for line_number, line in enumerate(lines, 1):
        where = f"{file_name} line {line_number}"
        fields = line.split("\t")
        if count is not None:
            raise ReadError(f"{where}: text after the end line")
        if line_number <= len(HEADINGS):
            if fields[0] != HEADINGS[line_number - 1] or len(fields) != 2:
                raise ReadError(f"{where}: expected the {HEADINGS[line_number - 1]} line")
            heading[fields[0]] = fields[1]
        elif line_number == len(HEADINGS) + 1:
            if fields != ["columns"] + COLUMNS:
                raise ReadError(f"{where}: the columns differ from {' '.join(COLUMNS)}")
        elif fields[0] == "design":
            if len(fields) != 3 or fields[1] != "wns" or wns is not None:
                raise ReadError(f"{where}: design line not understood")
            wns = number(fields[2], where)
        elif fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit() or wns is None:
                raise ReadError(f"{where}: end line not understood")
            count = int(fields[1])
        elif wns is None and len(fields) == len(COLUMNS):
            path = read_path(fields, where)
            if path["endpoint"] in paths:
                raise ReadError(f"{where}: endpoint {path['endpoint']} listed twice")
            paths[path["endpoint"]] = path
        else:
            raise ReadError(f"{where}: not understood: {line[:80]}")
    if count is None:
        raise ReadError(f"{file_name}: no design or end line, so the file was cut short")
    if count != len(paths):
        raise ReadError(f"{file_name}: the end line counts {count} endpoints, the file holds {len(paths)}")
    threshold = number(heading["threshold"], f"{file_name} line 3")
    for path in paths.values():
        if path["slack"] > threshold + path_classes.RESOLUTION / 2:
            raise ReadError(f"{file_name}: endpoint {path['endpoint']} has slack {path['slack']} above the threshold")
    return {"file": file_name, "heading": heading, "threshold": threshold, "wns": wns, "paths": paths}


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread_line(name, values):
    if not values:
        return f"{name:<22} {0:>6}"
    return (f"{name:<22} {len(values):>6} {statistics.mean(values):>7.1f} {percentile(values, 0.01):>7.1f} "
            f"{min(values):>7.1f}")


def shortened(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


# change of each part of the slack from the stage to the final layout: the clock part is the capture
# latency less the launch latency, the data part the arrival less the launch latency, and the rest
# (reconvergence credit, setup time) what the required time keeps besides the capture latency
def decompose(stage, final):
    if stage["startpoint"] != final["startpoint"] or None in (stage["launch_latency"], final["launch_latency"],
                                                              stage["capture_latency"], final["capture_latency"]):
        return None
    launch = final["launch_latency"] - stage["launch_latency"]
    capture = final["capture_latency"] - stage["capture_latency"]
    data = (final["arrival"] - final["launch_latency"]) - (stage["arrival"] - stage["launch_latency"])
    rest = (final["required"] - final["capture_latency"]) - (stage["required"] - stage["capture_latency"])
    return {"clock": capture - launch, "data": -data, "rest": rest}


def cell_changes(stage, final):
    joined = sum(1 for name in final["cells"] if name not in stage["cells"])
    kept = [(stage["cells"][name], cell) for name, cell in final["cells"].items() if name in stage["cells"]]
    resized = sum(1 for before, after in kept if before[0] != after[0])
    loaded = sum(1 for before, after in kept if after[1] > before[1])
    return f"{joined} joined, {resized} resized, {loaded} loaded"


def match(stage, final, window):
    for listing in (stage, final):
        if listing["threshold"] < window:
            raise ReadError(f"{listing['file']} lists ends under {listing['threshold']:.1f} ps, "
                            f"which does not cover the {window:.1f} ps window")
    ends = {endpoint for listing in (stage, final) for endpoint, path in listing["paths"].items()
            if path["slack"] < window}
    for listing in (stage, final):
        missing = sorted(ends - set(listing["paths"]))
        if missing:
            raise ReadError(f"{listing['file']} lacks {len(missing)} endpoints under {window:.1f} ps on the "
                            f"other database, such as {missing[0]}")
    if not ends:
        raise ReadError(f"no endpoint under {window:.1f} ps on either database")
    return sorted(ends)


def report_stage(name, stage, final, window, allowances, top):
    ends = match(stage, final, window)
    change = {end: final["paths"][end]["slack"] - stage["paths"][end]["slack"] for end in ends}
    classes = {end: path_classes.classify(final["paths"][end]) for end in ends}
    lines = [
        f"stage {name}: {stage['heading']['database']}, {stage['heading']['parasitics'].replace('_', ' ')} "
        f"parasitics, WNS {stage['wns']:.1f} ps",
        f"{len(ends)} endpoints under {window:.1f} ps on either database "
        f"({sum(1 for end in ends if stage['paths'][end]['slack'] < window)} at the stage, "
        f"{sum(1 for end in ends if final['paths'][end]['slack'] < window)} on the final layout)",
        "",
        "final less stage slack by path class, ps",
        f"{'class':<22} {'count':>6} {'mean':>7} {'1%':>7} {'min':>7}",
        spread_line("all", list(change.values())),
    ]
    order = [rule for rule, _ in path_classes.RULES]
    order += sorted(set(classes.values()) - set(order) - {"other"}) + ["other"]
    for label in order:
        members = [change[end] for end in ends if classes[end] == label]
        if members:
            lines.append(spread_line(label, members))

    lines += ["", f"the {top} endpoints that lose most from the stage to the final layout",
              f"{'endpoint':<48} {'class':<18} {'stage':>6} {'final':>6} {'change':>6} {'clock':>6} {'data':>6} "
              f"{'rest':>6}  path cells"]
    for end in sorted(ends, key=lambda end: (change[end], end))[:top]:
        before = stage["paths"][end]
        after = final["paths"][end]
        parts = decompose(before, after)
        if parts is None:
            split = f"{'-':>6} {'-':>6} {'-':>6}  startpoint differs"
        else:
            split = (f"{parts['clock']:6.1f} {parts['data']:6.1f} {parts['rest']:6.1f}  "
                     f"{cell_changes(before, after)}")
        lines.append(f"{shortened(end, 48):<48} {classes[end]:<18} {before['slack']:6.1f} {after['slack']:6.1f} "
                     f"{change[end]:6.1f} {split}")
    lines.append("clock: capture less launch latency, data: data path delay, rest: reconvergence credit and setup "
                 "time, each as its change of slack; path cells: cells on the final path alone, and cells of another "
                 "master or with more loads")

    # An end repaired to the aim at the stage is taken to keep its own change to the final layout,
    # so the aim that holds every end at a target is the target less the smallest change
    values = list(change.values())
    lines += ["", f"repair aim at the {name} stage that keeps every final slack at or above the target, ps",
              f"{'target':>6} {'aim':>7} {'for 99%':>8} {'ends under the target now':>26}"]
    for target in [0.0] + allowances:
        under = sum(1 for end in ends if final["paths"][end]["slack"] < target)
        lines.append(f"{target:6.1f} {target - min(values):7.1f} {target - percentile(values, 0.01):8.1f} "
                     f"{under:>26}")
    lines.append("aim: the target less the smallest change, for 99%: less the 1st percentile change")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Setup slack of layout stages against the final layout")
    parser.add_argument("--final", required=True, help="endpoints of the final layout with extracted parasitics")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FILE",
                        help="endpoints of a stage database with the layout's estimate")
    parser.add_argument("--window", type=float, default=200.0, help="compare ends under this slack on either side")
    parser.add_argument("--allowance", type=float, action="append", default=[],
                        help="final slack to keep besides zero, in ps")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="file for the tables, besides standard output")
    arguments = parser.parse_args()

    try:
        final = read_listing(arguments.final)
        if final["heading"]["parasitics"] != "extracted":
            raise ReadError(f"{arguments.final} was timed with {final['heading']['parasitics']} parasitics, "
                            f"not extracted ones")
        lines = []
        if arguments.label:
            lines += [f"setup correlation of {arguments.label}", ""]
        lines.append(f"final: {final['heading']['database']}, extracted parasitics, WNS {final['wns']:.1f} ps")
        for item in arguments.stage:
            name, separator, file_name = item.partition("=")
            if not separator or not name or not file_name:
                raise ReadError(f"stage '{item}' is not NAME=FILE")
            stage = read_listing(file_name)
            if stage["heading"]["parasitics"] == "extracted":
                raise ReadError(f"{file_name} was timed with extracted parasitics, not the layout's estimate")
            lines += [""] + report_stage(name, stage, final, arguments.window, arguments.allowance, arguments.top)
    except (OSError, ReadError) as error:
        print(f"setup_correlation: FAIL, {error}")
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
