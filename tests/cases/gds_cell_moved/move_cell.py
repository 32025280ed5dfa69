#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

INSTANCE_NAME = 1  # property under which the GDS carries the DEF instance name

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="katydidon")
parser.add_argument("--cell", default="sg13g2_sdfrbpq_1")
parser.add_argument("--instance")
parser.add_argument("--dx", type=float, default=0.48)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
if not layout.has_cell(arguments.top):
    sys.exit(f"{arguments.input} has no cell {arguments.top}")
top = layout.cell(arguments.top)


def name_of(instance):
    if not instance.prop_id:
        return ""
    return dict(layout.properties(instance.prop_id)).get(INSTANCE_NAME, "")


# PICK THE INSTANCE
# Without a name, the lowest, then leftmost, instance of the chosen master is moved.
if arguments.instance:
    candidates = [instance for instance in top.each_inst() if name_of(instance) == arguments.instance]
else:
    candidates = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    candidates.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
if not candidates:
    sys.exit(f"no instance {arguments.instance or 'of ' + arguments.cell} in {arguments.top}")
instance = candidates[0]

# MOVE AND WRITE
before = instance.trans.disp
instance.transform(db.Trans(db.Vector(round(arguments.dx / layout.dbu), 0)))
after = instance.trans.disp
layout.write(arguments.output)
print(f"moved {name_of(instance) or '(unnamed)'} ({instance.cell.name}) "
      f"from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
      f"to ({after.x * layout.dbu:.3f}, {after.y * layout.dbu:.3f}) um, wrote {arguments.output}")
