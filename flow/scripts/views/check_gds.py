#!/usr/bin/env python3
import re
import sys

import klayout.db as db

gds, lef = sys.argv[1:3]
failures = []

# OUTLINE FROM THE ABSTRACT
size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', open(lef).read(), re.M)
if not size:
    print(f'FAIL {lef} gives no SIZE')
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f'FAIL {gds} does not read: {error}')
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != ['katydidon']:
    print(f'FAIL {gds} has top cells {tops}, not katydidon alone')
    sys.exit(1)
top = layout.top_cells()[0]
box = top.dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    failures.append(f'outline {box.width():.2f} by {box.height():.2f} um, the abstract {width:.2f} by {height:.2f} um')

# SEAL RING AND FILL
# IHP SG13G2 layers: EdgeSeal 39, and fill on datatype 22 of Activ, GatPoly and every metal.
def has_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.begin_shapes_rec(index).at_end()

if not has_shapes(39, 0):
    failures.append('no seal ring (EdgeSeal 39/0)')
for name, layer in (('Activ', 1), ('GatPoly', 5), ('Metal1', 8), ('Metal2', 10), ('Metal3', 30),
                    ('Metal4', 50), ('Metal5', 67), ('TopMetal1', 126), ('TopMetal2', 134)):
    if not has_shapes(layer, 22):
        failures.append(f'no {name} fill ({layer}/22)')

for failure in failures:
    print(f'FAIL {failure}')
print(f'gds: {"FAIL" if failures else "PASS"}, {gds}, top cell {tops[0]}, '
      f'{box.width():.2f} by {box.height():.2f} um, {layout.cells()} cells')
sys.exit(1 if failures else 0)
