import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef", help="the abstract, whose size the outline must equal")
parser.add_argument("--macros", type=int, required=True, help="SRAM instances expected")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != ["aspp_head"]:
    failures.append(f"top cells are {tops}, not aspp_head alone")
top = layout.cell("aspp_head")

# OUTLINE
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(arguments.lef).read(), re.MULTILINE)
if not size:
    failures.append(f"no SIZE in {arguments.lef}")
box = top.dbbox() if top else db.DBox()
print(f"top cell aspp_head: {box.width():.3f} x {box.height():.3f} um, from ({box.left:.3f}, {box.bottom:.3f})")
if size and (abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001):
    failures.append(f"outline {box.width():.3f} x {box.height():.3f} differs from the LEF's {size[1]} x {size[2]}")

# CONTENTS
instances = {}
for instance in top.each_inst() if top else []:
    name = layout.cell(instance.cell_index).name
    instances[name] = instances.get(name, 0) + instance.size()
macros = {name: count for name, count in instances.items() if name.startswith("fakeram")}
print(f"{sum(instances.values())} instances of {len(instances)} cells, {layout.layers()} layers")
for name, count in sorted(macros.items()):
    shapes = sum(layout.cell(name).shapes(index).size() for index in layout.layer_indexes())
    print(f"  {name}: {count} instances, {shapes} shapes in its own cell")
if sum(macros.values()) != arguments.macros:
    failures.append(f"{sum(macros.values())} SRAM instances, not {arguments.macros}")

for failure in failures:
    print(f"READ-GDS FAIL: {failure}")
print("READ-GDS FAIL" if failures else "READ-GDS PASS")
sys.exit(1 if failures else 0)
