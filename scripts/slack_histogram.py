#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BIN_PS = 5.0
TOP_PS = 60.0
NEAR_WORST_PS = [5.0, 10.0, 20.0]
LOW_PS = 20.0
PATH_COUNT = 5

# Lines of setup.rpt outside the stages of a path
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
NOTE_LINE = re.compile(r"^\s+\((.*)\)$")
TABLE_HEAD = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE_LINE = re.compile(r"^-+$")
MESSAGE_LINE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
# Figures, then the description: a pin with its edge and cell, or one of the report's terms
FIGURE_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){1,4}(.*)$")
PIN_LINE = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
TERMS = re.compile(r"^([\^v] )?(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                   r"|clock reconvergence pessimism|clock uncertainty|data arrival time|data required time"
                   r"|library setup time|max_delay|input external delay|output external delay|time borrowed .*"
                   r"|clock gating setup time|slack \((MET|VIOLATED)\))$")


class Failure(Exception):
    pass


def read_slack(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    endpoints = {}
    listed_worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            # slack, side, check, port flag, slack in ns, endpoint, startpoint
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number} does not parse as a slack line: {line!r}")
            if fields[1] != "max":
                continue
            # An endpoint in two path groups keeps its smaller slack
            endpoint = fields[5]
            if endpoint not in endpoints or slack < endpoints[endpoint][0]:
                endpoints[endpoint] = (slack, fields[6], fields[3] == "1")
        elif fields[0] == "worst":
            try:
                if len(fields) != 3:
                    raise ValueError
                if fields[1] == "max":
                    listed_worst = float(fields[2]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number} does not parse as a worst line: {line!r}")
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path} has no end line: the timing run did not finish")
    if listed_worst is None:
        raise Failure(f"{path} has no worst max line")
    if not endpoints:
        raise Failure(f"{path} has no setup slack lines")
    return endpoints, listed_worst


def read_paths(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or RULE_LINE.match(line) or TABLE_HEAD.match(line) or MESSAGE_LINE.match(line):
            continue
        header = HEADER_LINE.match(line)
        if header:
            key, value = header.groups()
            if key == "Startpoint":
                current = {"start": value.split(" (")[0], "stages": [], "slack": None, "arrival": False}
                paths.append(current)
            elif current is None:
                raise Failure(f"{path}:{number} comes before any Startpoint: {line!r}")
            else:
                current[key.lower().replace(" ", "_")] = value
            continue
        if NOTE_LINE.match(line) and current is not None:
            continue
        figures = FIGURE_LINE.match(line)
        if not figures or current is None:
            raise Failure(f"{path}:{number} does not parse: {line!r}")
        description = figures.group(1)
        pin = PIN_LINE.match(description)
        if pin:
            # Stages of the data path only: from the startpoint's own pins up to the arrival
            name, cell = pin.groups()
            if not current["arrival"] and (current["stages"] or name.startswith(current["start"] + "/")
                                           or name == current["start"]):
                delay = float(line[:figures.start(1)].split()[-2])
                current["stages"].append((name, cell, delay))
            continue
        if not TERMS.match(description):
            raise Failure(f"{path}:{number} does not parse: {line!r}")
        if description == "data arrival time":
            current["arrival"] = True
        slack = re.match(r"slack \((MET|VIOLATED)\)", description)
        if slack:
            current["slack"] = float(line.split()[0]) * 1000.0
    if not paths:
        raise Failure(f"{path} has no paths")
    for found in paths:
        for key in ("endpoint", "path_group"):
            if key not in found:
                raise Failure(f"{path}: the path from {found['start']} has no {key.replace('_', ' ')}")
        if found["slack"] is None or not found["arrival"]:
            raise Failure(f"{path}: the path from {found['start']} has no data arrival time or slack")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Setup slack histogram and worst paths of a sign-off timing folder")
    parser.add_argument("timing", type=Path, help="a sign-off run's timing folder, holding MODE/CORNER/")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()
    folder = args.timing / args.mode / args.corner

    try:
        endpoints, listed_worst = read_slack(folder / "sta.tsv")
        paths = read_paths(folder / "setup.rpt")
    except Failure as failure:
        print(f"SLACK-HISTOGRAM FAIL: {failure}")
        sys.exit(1)

    failures = []
    slacks = sorted(value[0] for value in endpoints.values())
    worst = slacks[0]
    if abs(worst - listed_worst) > 0.001:
        failures.append(f"the worst slack line gives {listed_worst:.3f} ps, the slack lines {worst:.3f} ps")
    paths.sort(key=lambda found: found["slack"])
    if abs(paths[0]["slack"] - worst) > 0.06:
        failures.append(f"setup.rpt's worst path has {paths[0]['slack']:.1f} ps, sta.tsv {worst:.1f} ps")

    worst_endpoint = min(endpoints, key=lambda name: endpoints[name][0])
    ports = sum(1 for value in endpoints.values() if value[2])
    print(f"SETUP SLACK, {args.mode} {args.corner}, {folder}")
    print(f"Worst setup slack {worst:.1f} ps at {worst_endpoint}")
    print(f"Endpoints {len(slacks)} ({len(slacks) - ports} register and SRAM pins, {ports} ports), "
          "each at the worst of its path groups")
    for margin in NEAR_WORST_PS:
        print(f"Within {margin:.0f} ps of the worst: {sum(1 for slack in slacks if slack < worst + margin)}")
    print(f"Below {LOW_PS:.0f} ps: {sum(1 for slack in slacks if slack < LOW_PS)}")

    print(f"\n{'slack (ps)':>12} {'endpoints':>9}")
    print(f"{'below 0':>12} {sum(1 for slack in slacks if slack < 0):9d}")
    low = 0.0
    while low < TOP_PS:
        count = sum(1 for slack in slacks if low <= slack < low + BIN_PS)
        print(f"{f'{low:.0f} to {low + BIN_PS:.0f}':>12} {count:9d}")
        low += BIN_PS
    print(f"{f'{TOP_PS:.0f} and above':>12} {sum(1 for slack in slacks if slack >= TOP_PS):9d}")

    print(f"\nFIVE WORST SETUP PATHS (setup.rpt, {len(paths)} paths)")
    for rank, found in enumerate(paths[:PATH_COUNT], 1):
        # The launch's clock pin or port and the endpoint's data pin are no stages
        stages = found["stages"][1:-1]
        print(f"{rank}. {found['slack']:.1f} ps, group {found['path_group']}, {len(stages)} stages")
        print(f"   start {found['start']}")
        print(f"   end   {found['endpoint'].split(' (')[0]}")
        for name, cell, delay in stages:
            print(f"   {delay * 1000.0:6.1f} ps  {cell:24} {name}")

    for failure in failures:
        print(f"SLACK-HISTOGRAM FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
