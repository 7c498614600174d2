#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

TIMING_HEADER = ["endpoint", "hold_slack_ps", "startpoint"]
CLASS_HEADER = ["endpoint", "class"]
CLASSES = ["capture", "sram_input", "scan", "free_to_free", "free_to_gated", "gated_to_free", "gated_same_gate",
           "gated_other_gate", "capture_to_core", "array", "several_launch_classes", "rest", "mixed"]
# Share of the endpoints that may be missing from a timing table before the comparison fails
UNMATCHED_SHARE = 0.01


class Failure(Exception):
    pass


def read_table(path, header, numeric):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}:1 is not the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            value = float(fields[1]) if numeric else fields[1]
        except ValueError:
            raise Failure(f"{path}:{number} does not parse: {line!r}")
        if fields[0] in rows:
            raise Failure(f"{path}:{number} repeats the endpoint {fields[0]}")
        rows[fields[0]] = value
    if not rows:
        raise Failure(f"{path} has no endpoints")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(
        description="Hold slack of the repairing step's estimate against sign-off's, by path class")
    parser.add_argument("classes", type=Path, help="endpoint and class table of hold_cells.tcl")
    parser.add_argument("estimate", type=Path, help="hold_estimate.tcl table on the step's database")
    parser.add_argument("signoff", type=Path, help="hold_estimate.tcl table on the layout with sign-off's extraction")
    args = parser.parse_args()

    try:
        classes = read_table(args.classes, CLASS_HEADER, False)
        estimate = read_table(args.estimate, TIMING_HEADER, True)
        signoff = read_table(args.signoff, TIMING_HEADER, True)
    except Failure as failure:
        print(f"HOLD-COMPARE FAIL: {failure}")
        sys.exit(1)

    differences = defaultdict(list)
    unmatched = defaultdict(list)
    for endpoint, kind in classes.items():
        if endpoint in estimate and endpoint in signoff:
            differences[kind].append(estimate[endpoint] - signoff[endpoint])
        else:
            unmatched[kind].append(endpoint)

    print(f"Hold slack at FF, estimate ({args.estimate.name}) minus sign-off ({args.signoff.name}), in ps")
    print(f"{'class':24} {'endpoints':>9} {'mean':>8} {'5th pct':>8} {'95th pct':>8} {'unmatched':>9}")
    order = CLASSES + sorted(set(classes.values()) - set(CLASSES))
    everything = [value for values in differences.values() for value in values]
    for kind, values in [(kind, differences[kind]) for kind in order] + [("all", everything)]:
        missing = len(unmatched[kind]) if kind != "all" else sum(len(names) for names in unmatched.values())
        if not values and not missing:
            continue
        if values:
            print(f"{kind:24} {len(values):9d} {sum(values) / len(values):+8.2f} "
                  f"{percentile(values, 0.05):+8.2f} {percentile(values, 0.95):+8.2f} {missing:9d}")
        else:
            print(f"{kind:24} {0:9d} {'-':>8} {'-':>8} {'-':>8} {missing:9d}")

    failures = 0
    total_missing = sum(len(names) for names in unmatched.values())
    if total_missing > UNMATCHED_SHARE * len(classes):
        names = [name for names in unmatched.values() for name in names]
        print(f"HOLD-COMPARE FAIL: {total_missing} of {len(classes)} endpoints are missing from a timing table, "
              f"such as {' '.join(names[:3])}")
        failures += 1
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
