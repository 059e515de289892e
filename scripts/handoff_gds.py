import argparse
import re
import sys

import klayout.db


def lef_size(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO %s\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_gds: FAIL {path} gives no SIZE for {top}")
    return float(match.group(1)), float(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

layout = klayout.db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"handoff_gds: FAIL {arguments.gds} does not read: {error}")

failures = []
tops = sorted(cell.name for cell in layout.top_cells())
if tops != [arguments.top]:
    failures.append(f"top cells are {' '.join(tops) or 'none'}, not {arguments.top} alone")

cell = layout.cell(arguments.top)
if cell is None or cell.bbox().empty():
    failures.append(f"top cell {arguments.top} is missing or empty")
else:
    box = cell.dbbox()
    width, height = lef_size(arguments.lef, arguments.top)
    print(f"handoff_gds: {arguments.top} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
          f"{cell.child_instances()} child instances, LEF {width:.3f} by {height:.3f} um")
    # Shapes may stop short of the die edge, but none may lie outside the LEF outline.
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"layout reaches outside the LEF outline of {width:.3f} by {height:.3f} um")

# The platform's SRAM has no layout, so its cell is empty and the chip merges the macro's own GDS.
for child in layout.each_cell():
    if child.is_empty() and child.name != arguments.top:
        print(f"handoff_gds: note: cell {child.name} is empty")

for failure in failures:
    print(f"handoff_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"handoff_gds: {arguments.gds}: pass")
