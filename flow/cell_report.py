#!/usr/bin/env python3
"""Count the cells of a netlist by kind and threshold voltage, and hold SLVT to its limit."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
MACROS = ("fakeram", "fakeregfile", "d2d_phy")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {}
    for line in Path(args.netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1

    kinds = {"macro": 0, "buffer": 0, "tie": 0, "flop": 0, "clock_gate": 0, "logic": 0}
    threshold = {"R": 0, "L": 0, "SL": 0}
    for master, number in counts.items():
        if master.startswith(MACROS):
            kinds["macro"] += number
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if suffix:
            threshold[suffix.group(1)] += number
        if master.startswith(("BUF", "HB")):
            kinds["buffer"] += number
        elif master.startswith("TIE"):
            kinds["tie"] += number
        elif master.startswith(("DFF", "SDF")):
            kinds["flop"] += number
        elif master.startswith("ICG"):
            kinds["clock_gate"] += number
        else:
            kinds["logic"] += number

    standard = sum(threshold.values())
    logic_cells = standard - kinds["buffer"] - kinds["tie"]
    slvt = 100.0 * threshold["SL"] / standard if standard else 0.0
    print(f"all_cells {standard + kinds['macro']}")
    print(f"standard_cells {standard}")
    print(f"logic_cells {logic_cells}")
    for kind, number in kinds.items():
        print(f"{kind} {number}")
    for flavour, number in threshold.items():
        print(f"vt_{flavour} {number} {100.0 * number / standard if standard else 0.0:.1f}%")
    if not standard:
        sys.exit("cell_report.py: no standard cells in the netlist")
    if slvt > args.slvt_limit:
        sys.exit(f"cell_report.py: SLVT is {slvt:.1f}% of the cells, over the limit of {args.slvt_limit}%")


if __name__ == "__main__":
    main()
