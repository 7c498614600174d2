#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("input stream", r"s_axis_(tdata|tvalid|tlast|tuser)"),
    ("stream ready", r"s_axis_tready"),
    ("output stream", r"m_axis_(tdata|tvalid|tlast|tuser)"),
    ("output ready", r"m_axis_tready"),
    ("APB inputs", r"apb_(paddr|psel|penable|pwrite|pwdata|pstrb|pprot)"),
    ("APB outputs", r"apb_(prdata|pready|pslverr)"),
    ("resets", r"rst_n|presetn"),
    ("test", r"scan_in|scan_out|scan_en|test_mode"),
]
CHECKS = ["setup", "hold", "max", "min"]


def group_of(port):
    bus = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, bus):
            return name
    return f"other ({bus})"


def read_arcs(path):
    if not path.is_file():
        raise SystemExit(f"PORT-ARCS FAIL: {path} does not exist")
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            port, check, clock, arc, _slack = fields
            arcs[(port, check, clock)] = float(arc)
        except ValueError:
            raise SystemExit(f"PORT-ARCS FAIL: {path}:{number} is not port, check, clock, arc, slack: {line!r}")
        if check not in CHECKS:
            raise SystemExit(f"PORT-ARCS FAIL: {path}:{number} has the unknown check {check!r}")
    if not arcs:
        raise SystemExit(f"PORT-ARCS FAIL: {path} holds no arcs")
    return arcs


def compare(block, model, tolerances):
    failures = []
    for key in sorted(set(block) ^ set(model)):
        side = "model" if key in block else "block"
        failures.append(f"{key[0]} {key[1]} on {key[2]}: no arc in the {side}")
    rows = {}
    for key in sorted(set(block) & set(model)):
        port, check, clock = key
        if clock not in tolerances:
            failures.append(f"{port} {check}: no tolerance for the clock {clock}")
            continue
        difference = model[key] - block[key]
        if abs(difference) > tolerances[clock]:
            failures.append(f"{port} {check} on {clock}: model differs by {difference:+.2f} ps")
        row = rows.setdefault((group_of(port), check), {"ports": 0, "block": [], "model": []})
        row["ports"] += 1
        row["block"].append(block[key])
        row["model"].append(model[key])
    return rows, failures


def table(title, rows):
    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    header = ["ports", "check", "arcs", "block (ps)", "model (ps)", "model - block (ps)"]
    lines = []
    for (group, check), row in sorted(rows.items(), key=lambda item: (order.get(item[0][0], 99), item[0][0], CHECKS.index(item[0][1]))):
        worst = min if check == "min" else max
        differences = [model - block for block, model in zip(row["block"], row["model"])]
        lines.append([group, check, str(row["ports"]), f"{worst(row['block']):.1f}", f"{worst(row['model']):.1f}",
                      f"{min(differences):+.1f} to {max(differences):+.1f}"])
    widths = [max(len(cells[index]) for cells in lines + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of block_MODE_CORNER.tsv and model_MODE_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", nargs="+", required=True, metavar="CLOCK=PS",
                        help="largest difference allowed on the arcs of each clock")
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    tolerances = {}
    for item in arguments.tolerance:
        clock, _, value = item.partition("=")
        try:
            tolerances[clock] = float(value)
        except ValueError:
            raise SystemExit(f"PORT-ARCS FAIL: tolerance {item!r} is not CLOCK=PS")

    tables = []
    failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            block = read_arcs(arguments.folder / f"block_{mode}_{corner}.tsv")
            model = read_arcs(arguments.folder / f"model_{mode}_{corner}.tsv")
            rows, failures = compare(block, model, tolerances)
            tables.append(table(f"{corner}, {mode}", rows))
            for failure in failures:
                print(f"PORT-ARCS FAIL: {corner} {mode}: {failure}")
            failed += len(failures)
            print(f"{corner} {mode}: {len(block)} arcs compared, {len(failures)} outside the tolerance")

    arguments.table.write_text("\n".join(tables))
    print("\n".join(tables))
    limits = ", ".join(f"{clock} {value:g} ps" for clock, value in tolerances.items())
    if failed:
        print(f"PORT-ARCS FAIL: {failed} arcs outside the tolerance ({limits})")
        return 1
    print(f"PORT-ARCS PASS: every model arc within the tolerance ({limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
