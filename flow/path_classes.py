import argparse
import re
import statistics
import sys

COLUMNS = ["slack", "endpoint", "startpoint", "launch_clock", "launch_edge", "capture_clock", "capture_edge",
           "logic", "buffers", "inverters", "cell_delay", "wire_delay", "slvt_cells", "cells", "max_fanout",
           "launch_latency", "capture_latency"]
HEADINGS = ["database", "constraints", "parasitics", "threshold"]
EDGES = {"rise", "fall", "none"}
# slacks are printed to 0.1 ps, so one just under the threshold can print as the threshold
RESOLUTION = 0.1

# macro pins of the SRAM and regfile wrappers
MACRO = re.compile(r"(^|\.)u_macro/")
PHY = re.compile(r"^u_phy/")
CAPTURE = re.compile(r"^u_rx_phy_if\.capture_")
GATE_ENABLE = re.compile(r"\.u_icg/ENA$")
# CRC registers, and the field that the framer writes into the last beat of each half
CRC = re.compile(r"^u_tx_framer\.(partial_crc|crc_running)\b|^u_rx_checker\.(crc_2|crc_error)\b")
CRC_FIELD = re.compile(r"^u_tx_framer\.out_data\[(24\d|25[0-5])\]")
# rotated lanes of the packer and the unpacker, and the registers that set each rotation
PACKER_LANES = re.compile(r"^u_tx_packer\.(hold_beat|hold_tail|link_data)\b")
PACKER_POSITION = re.compile(r"^u_tx_packer\.(write_lane|write_beat)\b")
UNPACKER_LANES = re.compile(r"^u_rx_unpacker\.(data_5|mask_5|select_5|partial|saved_partial|write_data|c_write_data)\b")
UNPACKER_ROTATION = re.compile(r"^u_rx_unpacker\.(data_4|index_4|flit_bytes)\b")
# window, acknowledgement and read pointers of the retry buffer
REPLAY = re.compile(r"^u_retry_buffer\.(replay_pointer|replay_on|replay_timer|replay_started|seq_next|seq_oldest|"
                    r"outstanding|ack_valid|ack_value|ack_nak|read_slot|read_beat|read_busy|frame_seq|frame_cancel)\b")
# unit of a path that no rule takes, from its endpoint
UNIT = re.compile(r"^(?:gen_class\[\d+\]\.gen_queue\.)?(u_[a-z0-9_]+)\.")


def is_port(name):
    return "/" not in name


def north_port(path):
    return ((is_port(path["startpoint"]) and path["launch_clock"] == "fwd_clk")
            or (is_port(path["endpoint"]) and path["capture_clock"] == "fwd_clk"))


# Each rule names a class and tests the start and end names. The first rule that matches takes the
# endpoint, so a path from a capture flop to a clock gate counts as receive capture.
RULES = [
    ("memory", lambda p: MACRO.search(p["startpoint"]) or MACRO.search(p["endpoint"])),
    ("north port", north_port),
    ("phy transmit", lambda p: PHY.search(p["endpoint"])),
    ("phy receive", lambda p: PHY.search(p["startpoint"])),
    ("receive capture", lambda p: CAPTURE.search(p["startpoint"]) and p["launch_edge"] == "fall"),
    ("clock gate enable", lambda p: GATE_ENABLE.search(p["endpoint"])),
    ("crc", lambda p: CRC.search(p["startpoint"]) or CRC.search(p["endpoint"]) or CRC_FIELD.search(p["endpoint"])),
    ("realign transmit", lambda p: PACKER_LANES.search(p["endpoint"]) or PACKER_POSITION.search(p["startpoint"])),
    ("realign receive", lambda p: UNPACKER_LANES.search(p["endpoint"]) or UNPACKER_ROTATION.search(p["startpoint"])),
    ("replay pointer", lambda p: REPLAY.search(p["startpoint"]) or REPLAY.search(p["endpoint"])),
]


class ParseError(Exception):
    pass


def number(text, line_number, integer=False):
    try:
        return int(text) if integer else float(text)
    except ValueError:
        raise ParseError(f"line {line_number}: '{text}' is not a number")


def read_endpoints(file_name):
    with open(file_name) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    heading = {}
    paths = []
    design = None
    count = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        key = fields[0]
        if count is not None:
            raise ParseError(f"line {line_number}: text after the end line")
        if line_number <= len(HEADINGS):
            if key != HEADINGS[line_number - 1] or len(fields) != 2:
                raise ParseError(f"line {line_number}: expected the {HEADINGS[line_number - 1]} line")
            heading[key] = fields[1]
        elif line_number == len(HEADINGS) + 1:
            if fields != ["columns"] + COLUMNS:
                raise ParseError(f"line {line_number}: the columns differ from {' '.join(COLUMNS)}")
        elif key == "design":
            if len(fields) != 7 or fields[1::2] != ["wns", "tns", "failing"]:
                raise ParseError(f"line {line_number}: design line not understood")
            design = {"wns": number(fields[2], line_number), "tns": number(fields[4], line_number),
                      "failing": number(fields[6], line_number, integer=True)}
        elif key == "end":
            if len(fields) != 2:
                raise ParseError(f"line {line_number}: end line not understood")
            count = number(fields[1], line_number, integer=True)
        elif design is None and len(fields) == len(COLUMNS):
            paths.append(read_path(fields, line_number))
        else:
            raise ParseError(f"line {line_number}: not understood: {line[:80]}")
    if len(lines) <= len(HEADINGS):
        raise ParseError("the file ends within its heading")
    if design is None or count is None:
        raise ParseError("the file has no design or end line, so it was cut short")
    if count != len(paths):
        raise ParseError(f"the end line counts {count} endpoints, the file holds {len(paths)}")
    threshold = number(heading["threshold"], 4)
    for path in paths:
        if path["slack"] > threshold + RESOLUTION / 2:
            raise ParseError(f"endpoint {path['endpoint']} has slack {path['slack']} above the threshold")
    return heading, design, paths


def read_path(fields, line_number):
    path = dict(zip(COLUMNS, fields))
    for key in ("slack", "cell_delay", "wire_delay"):
        path[key] = number(path[key], line_number)
    for key in ("logic", "buffers", "inverters", "slvt_cells", "cells", "max_fanout"):
        path[key] = number(path[key], line_number, integer=True)
    for key in ("launch_latency", "capture_latency"):
        path[key] = None if path[key] == "-" else number(path[key], line_number)
    for key in ("launch_edge", "capture_edge"):
        if path[key] not in EDGES:
            raise ParseError(f"line {line_number}: edge '{path[key]}' not understood")
    if not path["endpoint"] or not path["startpoint"]:
        raise ParseError(f"line {line_number}: endpoint or startpoint missing")
    return path


def classify(path):
    for name, rule in RULES:
        if rule(path):
            return name
    unit = UNIT.match(path["endpoint"])
    if unit:
        return f"unit {unit.group(1)}"
    return "other"


def summarize(paths):
    depths = [path["logic"] for path in paths]
    skews = [path["capture_latency"] - path["launch_latency"] for path in paths
             if path["capture_latency"] is not None and path["launch_latency"] is not None]
    cells = sum(path["cells"] for path in paths)
    worst = min(paths, key=lambda path: path["slack"])
    return {
        "endpoints": len(paths),
        "failing": sum(1 for path in paths if path["slack"] < 0),
        "worst": worst["slack"],
        "tns": sum(min(path["slack"], 0.0) for path in paths),
        "depth_median": statistics.median(depths),
        "depth_max": max(depths),
        "buffers": statistics.mean(path["buffers"] + path["inverters"] for path in paths),
        "cell_delay": statistics.mean(path["cell_delay"] for path in paths),
        "wire_delay": statistics.mean(path["wire_delay"] for path in paths),
        "slvt": 100.0 * sum(path["slvt_cells"] for path in paths) / cells if cells else 0.0,
        "fanout": max(path["max_fanout"] for path in paths),
        "skew": statistics.mean(skews) if skews else None,
        "worst_path": worst,
    }


def report(heading, design, paths):
    classes = {name: [] for name, _ in RULES}
    for path in paths:
        classes.setdefault(classify(path), []).append(path)
    classes.setdefault("other", [])
    order = [name for name, _ in RULES] + sorted(name for name in classes if name.startswith("unit ")) + ["other"]

    lines = [
        f"database {heading['database']}",
        f"constraints {heading['constraints']}, parasitics from {heading['parasitics'].replace('_', ' ')}",
        f"design at the slow corner: WNS {design['wns']:.1f} ps, TNS {design['tns']:.1f} ps, "
        f"{design['failing']} failing endpoints",
        f"{len(paths)} endpoints under {float(heading['threshold']):.1f} ps",
        "",
        f"{'class':<22} {'ends':>5} {'fail':>5} {'worst':>7} {'TNS':>8} {'depth':>5} {'max':>4} {'buf':>5} "
        f"{'cell':>6} {'wire':>6} {'SLVT':>6} {'fanout':>6} {'skew':>6}",
    ]
    summaries = {}
    for name in order:
        members = classes[name]
        if not members:
            lines.append(f"{name:<22} {0:>5}")
            continue
        summary = summarize(members)
        summaries[name] = summary
        skew = f"{summary['skew']:6.1f}" if summary["skew"] is not None else f"{'-':>6}"
        lines.append(
            f"{name:<22} {summary['endpoints']:>5} {summary['failing']:>5} {summary['worst']:>7.1f} "
            f"{summary['tns']:>8.1f} {summary['depth_median']:>5.1f} {summary['depth_max']:>4} "
            f"{summary['buffers']:>5.1f} {summary['cell_delay']:>6.1f} {summary['wire_delay']:>6.1f} "
            f"{summary['slvt']:>5.1f}% {summary['fanout']:>6} {skew}")
    lines.append("")
    lines.append("depth, max: median and largest count of logic cells, without buffers and inverters")
    lines.append("buf: mean count of buffers and inverters, cell and wire: mean delays in ps")
    lines.append("SLVT: share of the path cells, fanout: largest on any path")
    lines.append("skew: mean capture clock latency less launch clock latency in ps")
    lines.append("")
    lines.append("worst path of each class")
    for name in order:
        if name in summaries:
            worst = summaries[name]["worst_path"]
            lines.append(f"{name:<22} {worst['slack']:>7.1f}  {worst['startpoint']} -> {worst['endpoint']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints grouped into path classes")
    parser.add_argument("endpoints", help="endpoint file written by flow/path_classes.tcl")
    parser.add_argument("--out", help="file for the table, besides standard output")
    arguments = parser.parse_args()
    try:
        heading, design, paths = read_endpoints(arguments.endpoints)
    except (OSError, ParseError) as error:
        print(f"path_classes: FAIL, {arguments.endpoints}: {error}")
        return 1
    table = report(heading, design, paths)
    sys.stdout.write(table)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
