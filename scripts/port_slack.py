#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of each port group, from a sign-off run's timing folder.

Reads timing/MODE/CORNER/sta.tsv of a sign-off run, whose slack lines give the worst path into each endpoint
with its startpoint. An input group is matched on the startpoint, an output group on the endpoint. Every group
must have a path in every mode and corner read, or the script fails.
"""
import argparse
import pathlib
import re
import sys

GROUPS = [
    ("input stream", "start", r"s_axis_t(data|valid|last|user)\b"),
    ("s_axis_tready", "end", r"s_axis_tready$"),
    ("output stream", "end", r"m_axis_t(data|valid|last|user)\b"),
    ("m_axis_tready", "start", r"m_axis_tready$"),
    ("APB inputs", "start", r"apb_p(addr|sel|enable|write|wdata|strb|prot)\b"),
    ("APB outputs", "end", r"apb_p(rdata|ready|slverr)\b"),
    ("rst_n", "start", r"rst_n$"),
    ("presetn", "start", r"presetn$"),
]


def worst(path, kind):
    if not path.is_file():
        sys.exit(f"PORT-SLACK FAIL: {path} does not exist")
    found = {}
    lines = 0
    for line in path.read_text().splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            sys.exit(f"PORT-SLACK FAIL: unread slack line in {path}: {line[:120]}")
        lines += 1
        if fields[2].split()[-1] != kind:
            continue
        end = fields[5].split("/")[0]
        start = fields[6].split("/")[0]
        slack = float(fields[4]) * 1000.0
        for group, side, pattern in GROUPS:
            if re.match(pattern, start if side == "start" else end):
                if group not in found or slack < found[group][0]:
                    found[group] = (slack, fields[5], fields[6])
    if not lines:
        sys.exit(f"PORT-SLACK FAIL: no slack lines in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder, holding timing/")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--skip", nargs="*", default=["shift:rst_n", "shift:presetn"],
                        help="MODE:GROUP pairs with no path by design (resets are held in scan shift)")
    args = parser.parse_args()
    failures = 0
    print(f"{'mode':6}  {'group':15}  {'setup SS (ps)':>14}  {'hold FF (ps)':>13}  worst hold path")
    for mode in args.modes:
        setup = worst(args.run / "timing" / mode / "SS" / "sta.tsv", "setup")
        hold = worst(args.run / "timing" / mode / "FF" / "sta.tsv", "hold")
        for group, _, _ in GROUPS:
            if f"{mode}:{group}" in args.skip:
                continue
            if group not in setup or group not in hold:
                print(f"PORT-SLACK FAIL: no path for {group} in mode {mode}")
                failures += 1
                continue
            print(f"{mode:6}  {group:15}  {setup[group][0]:+14.1f}  {hold[group][0]:+13.1f}  "
                  f"{hold[group][2]} -> {hold[group][1]}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
