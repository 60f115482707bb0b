import argparse
import json
import re
import sys

# the one line of the functional constraints that maps each grade to its link clock period
PERIOD_LINE = re.compile(r"^set link_period \[dict get \{([^}]*)\} \$::env\(SPEED_GRADE\)\]$", re.MULTILINE)


def fail(message):
    print(f"speed_grade: {message}", file=sys.stderr)
    sys.exit(1)


def read_periods(sdc_path):
    with open(sdc_path) as sdc:
        lines = PERIOD_LINE.findall(sdc.read())
    if len(lines) != 1:
        fail(f"{sdc_path} holds {len(lines)} speed grade tables, not one")
    fields = lines[0].split()
    if not fields or len(fields) % 2:
        fail(f"the speed grade table of {sdc_path} is not grade and period pairs: {lines[0]}")
    periods = {}
    for grade, period in zip(fields[0::2], fields[1::2]):
        if not grade.isdigit() or not period.isdigit() or grade in periods:
            fail(f"the speed grade table of {sdc_path} has a bad entry: {grade} {period}")
        periods[grade] = int(period)
    return periods


def grade_design(design_path, period_ns):
    with open(design_path) as source:
        design = json.load(source)
    link_clock = design["clocks"][0]
    link_clock["period_ns"] = period_ns
    link_clock["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ns", action="store_true")
    parser.add_argument("--design")
    parser.add_argument("--write")
    parser.add_argument("--compare")
    args = parser.parse_args()

    periods = read_periods(args.sdc)
    if args.grade not in periods:
        fail(f"grade {args.grade} is not in the table of {args.sdc}: {' '.join(periods)}")
    period_ns = periods[args.grade] / 1000

    if args.period_ns:
        print(f"{period_ns:g}")
    if args.design:
        text = grade_design(args.design, period_ns)
        if args.write:
            with open(args.write, "w") as target:
                target.write(text)
        if args.compare:
            with open(args.compare) as committed:
                if committed.read() != text:
                    fail(f"{args.compare} differs from {args.design} at the {args.grade} MHz grade's period of {period_ns:g} ns")
            print(f"speed_grade: {args.compare} matches grade {args.grade}")


if __name__ == "__main__":
    main()
