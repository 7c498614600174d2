#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^# (slow|fast) corner, parasitics from (.+), layout (.+)$")
HEADER = ["register", "class", "region", "stage", "kind", "instance", "master", "type", "flavour", "load_ff",
          "pin_load_ff", "wire_load_ff", "input_ps", "cell_ps", "wire_ps"]
FIXED_CLASSES = ["free", "capture", "array"]


class Failure(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.corner = ""
        self.parasitics = ""
        self.layout = ""
        # (class, kind) -> [rows, cell sum, wire sum, load sum, stage sum]
        self.stages = {}
        # class -> arrivals at its registers' clock pins
        self.arrivals = {}


def read_table(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    table = Table(path)
    with path.open() as lines:
        title = lines.readline().rstrip("\n")
        match = TITLE.match(title)
        if not match:
            raise Failure(f"{path}:1 is not the title line of a clock stage table: {title!r}")
        table.corner, table.parasitics, table.layout = match.groups()
        header = lines.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:2 is not the header {' '.join(HEADER)}")
        registers = set()
        for number, line in enumerate(lines, 3):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                register, kind_class, _, stage, kind = fields[:5]
                stage = int(stage)
                load, _, _, arrival, cell, wire = (float(value) for value in fields[9:])
                if not all(math.isfinite(value) for value in (load, arrival, cell, wire)) or not kind_class or not kind:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number} is not a clock stage row: {line.rstrip()!r}")
            sums = table.stages.setdefault((kind_class, kind), [0, 0.0, 0.0, 0.0, 0])
            sums[0] += 1
            sums[1] += cell
            sums[2] += wire
            sums[3] += load
            sums[4] += stage
            if kind == "register_pin":
                if register in registers:
                    raise Failure(f"{path}:{number} repeats the register {register}")
                registers.add(register)
                table.arrivals.setdefault(kind_class, []).append(arrival)
    if not table.stages:
        raise Failure(f"{path} holds no rows")
    for kind_class, kind in table.stages:
        if kind_class not in table.arrivals:
            raise Failure(f"{path}: the class {kind_class} has stages and no register rows")
    return table


def mean(values):
    return sum(values) / len(values)


def layout_table(title, header, rows):
    widths = [max(len(cells[index]) for cells in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def class_order(classes):
    fixed = [name for name in FIXED_CLASSES if name in classes]
    return fixed + sorted(name for name in classes if name not in FIXED_CLASSES)


def stage_order(table, kind_class):
    # Stages in the order of the class's paths, the register pin last
    kinds = [kind for own, kind in table.stages if own == kind_class]
    rank = {kind: (kind == "register_pin", table.stages[kind_class, kind][4] / table.stages[kind_class, kind][0])
            for kind in kinds}
    return sorted(kinds, key=lambda kind: rank[kind])


def parasitics_kind(table):
    if table.parasitics == "placement estimate":
        return table.parasitics
    return str(Path(table.parasitics).parent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path, nargs="+", help="clock stage tables, the first one the reference")
    arguments = parser.parse_args()
    if len(arguments.tables) < 2:
        print("CLOCK-STAGES-COMPARE FAIL: give two or more tables")
        return 1

    try:
        tables = [read_table(path) for path in arguments.tables]
    except Failure as failure:
        print(f"CLOCK-STAGES-COMPARE FAIL: {failure}")
        return 1

    # SAME CLASSES AND STAGES
    failures = []
    first = tables[0]
    for table in tables[1:]:
        for key in sorted(first.stages.keys() - table.stages.keys()):
            failures.append(f"class {key[0]} has the stage {key[1]} in {first.path} and not in {table.path}")
        for key in sorted(table.stages.keys() - first.stages.keys()):
            failures.append(f"class {key[0]} has the stage {key[1]} in {table.path} and not in {first.path}")
    if failures:
        for failure in failures:
            print(f"CLOCK-STAGES-COMPARE FAIL: {failure}")
        return 1

    labels = [str(number) for number in range(1, len(tables) + 1)]
    for label, table in zip(labels, tables):
        print(f"{label}: {table.corner} corner, parasitics from {table.parasitics}, layout {table.layout} ({table.path})")
    print()
    classes = class_order(first.arrivals)

    # ARRIVAL BY CLASS
    rows = []
    for kind_class in classes + ["all", "all but capture"]:
        cells = [kind_class]
        means = []
        for table in tables:
            if kind_class == "all":
                times = [time for values in table.arrivals.values() for time in values]
            elif kind_class == "all but capture":
                times = [time for own, values in table.arrivals.items() if own != "capture" for time in values]
            else:
                times = table.arrivals[kind_class]
            means.append(mean(times))
            cells += [f"{mean(times):.1f}", f"{max(times) - min(times):.1f}"]
        cells += [f"{value - means[0]:+.1f}" for value in means[1:]]
        rows.append(cells)
    header = ["class"] + [name for label in labels for name in (f"mean {label}", f"spread {label}")]
    header += [f"mean {label}-1" for label in labels[1:]]
    print(layout_table("Arrival at the register clock pins by class, late rising (ps)", header, rows))

    # MEAN DELAY PER STAGE
    rows = []
    for kind_class in classes:
        for kind in stage_order(first, kind_class):
            cells = [kind_class, kind]
            for column in (1, 2):
                values = [table.stages[kind_class, kind][column] / table.stages[kind_class, kind][0] for table in tables]
                cells += [f"{value:.2f}" for value in values] + [f"{value - values[0]:+.2f}" for value in values[1:]]
            rows.append(cells)
    header = ["class", "kind"]
    for part in ("cell", "wire"):
        header += [f"{part} {label}" for label in labels] + [f"{part} {label}-1" for label in labels[1:]]
    print(layout_table("Mean delay of a stage, over the rows of its kind (ps)", header, rows))

    # SHARE OF THE MEAN ARRIVAL
    # A stage's delay summed over the class's paths, divided by its registers: the shares of a class add
    # up to its mean arrival less the arrival at the trunk input
    rows = []
    for kind_class in classes:
        for kind in stage_order(first, kind_class):
            cells = [kind_class, kind]
            for column in (1, 2):
                values = [table.stages[kind_class, kind][column] / len(table.arrivals[kind_class]) for table in tables]
                cells += [f"{value:.2f}" for value in values] + [f"{value - values[0]:+.2f}" for value in values[1:]]
            rows.append(cells)
    print(layout_table("Share of the mean arrival by stage (ps)", header, rows))

    # CORNER PAIRS
    # A slow and a fast table of one layout, with the same kind of parasitics
    for slow_label, slow in zip(labels, tables):
        if slow.corner != "slow":
            continue
        for fast_label, fast in zip(labels, tables):
            if fast.corner != "fast" or fast.layout != slow.layout or parasitics_kind(fast) != parasitics_kind(slow):
                continue
            rows = []
            for kind_class in classes:
                for kind in stage_order(slow, kind_class):
                    slow_sums = slow.stages[kind_class, kind]
                    fast_sums = fast.stages[kind_class, kind]
                    cells = [kind_class, kind]
                    for column in (1, 2):
                        ratio = "n/a" if slow_sums[column] == 0.0 else f"{fast_sums[column] / slow_sums[column]:.3f}"
                        shrink = (slow_sums[column] / len(slow.arrivals[kind_class])
                                  - fast_sums[column] / len(fast.arrivals[kind_class]))
                        cells += [ratio, f"{shrink:.2f}"]
                    rows.append(cells)
                slow_mean = mean(slow.arrivals[kind_class])
                fast_mean = mean(fast.arrivals[kind_class])
                rows.append([kind_class, "arrival", f"{fast_mean / slow_mean:.3f}", f"{slow_mean - fast_mean:.2f}", "", ""])
            print(layout_table(f"Fast against slow, tables {fast_label} and {slow_label}: ratio FF/SS and the share "
                               "lost from SS to FF (ps)",
                               ["class", "kind", "cell FF/SS", "cell SS-FF", "wire FF/SS", "wire SS-FF"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
