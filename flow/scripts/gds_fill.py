import sys

import klayout.db as db

in_path, out_path = sys.argv[1], sys.argv[2]
front_end_path = sys.argv[3] if len(sys.argv) > 3 else None
design = "katydidon"
row_height = 3.78

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL = 22

layout = db.Layout()
layout.read(in_path)
top = layout.cell(design)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def tiled_fill(region, cell, footprint, pitch, origin=(0.0, 0.0)):
    """Fill a region on one global grid, 200 um at a time to keep each call small. The footprint
    is the fill shape, which must lie wholly inside the region. The region carries the spacing."""
    step = um(200.0)
    box = region.bbox()
    grid = db.Point(um(origin[0]), um(origin[1]))
    for x in range(box.left, box.right, step):
        for y in range(box.bottom, box.top, step):
            part = region & db.Region(db.Box(x, y, x + step, y + step))
            if not part.is_empty():
                top.fill_region(part, cell.cell_index(), db.DBox(*footprint).to_itype(dbu),
                                db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])), grid)


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    return cell


# CELLS AND SEAL RING
# The area inside the seal ring, less 3 um, is the fill area. Standard cells and fill cells are
# told apart from the hard blocks (macros, pads, bond pads), whose layers are never searched.
seal = db.Region()
srams = db.Region()
pads = db.Region()
cells = db.Region()
fill_cells = db.Region()
row_origin = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        seal.insert(db.Region(instance.cell.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
                    .transformed(instance.cplx_trans))
    elif name.startswith("VIA"):
        continue
    elif name.startswith("sg13g2_fill_"):
        fill_cells.insert(instance.bbox())
        if row_origin is None:
            trans = instance.dcplx_trans
            row_origin = trans.disp.y - (row_height if trans.is_mirror() else 0.0)
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler",
                                                                "sg13g2_Corner")):
        cells.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
    else:
        pads.insert(instance.bbox())
if seal.is_empty():
    sys.exit("error: no seal ring in the layout")
inside = seal.merged().holes().sized(um(-3.0))
blocks = (srams + pads).merged()
cells.merge()
fill_cells.merge()
outlines = blocks + cells + fill_cells

# ACTIV AND GATPOLY
# Outside every cell outline, grown by 1.5 um for the spacing rules to device layers in the
# cells, so no cell is flattened and no device layer lands on a cell. Each 5 um tile holds a
# 3.6 um Activ square crossed by a GatPoly bar with 0.25 um end caps, which the kit allows for
# fill (GFil.j).
#
# A metal-only ECO takes this fill from the layout that it changes (a third argument), so that no
# base layer is drawn again.
tile = fill_cell("katydidon_fill_activ", [
    (ACTIV_FILL, (0.7, 0.7, 4.3, 4.3)),
    (GATPOLY_FILL, (1.8, 0.45, 3.2, 4.55)),
])
if front_end_path is None:
    device_area = inside - outlines.sized(um(1.5))
    device_area -= db.Region(top.shapes(layout.layer(*ACTIV))).sized(um(1.5))
    tiled_fill(device_area, tile, (0.7, 0.45, 4.3, 4.55), (5.0, 5.0))
else:
    source = db.Layout()
    source.read(front_end_path)
    source_tile = source.cell(tile.name)
    if source_tile is None or source.cell(design) is None:
        sys.exit(f"error: no {tile.name} under {design} in {front_end_path}")
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        theirs = sorted(str(shape.dbox) for shape in source_tile.shapes(source.layer(*layer)).each())
        ours = sorted(str(shape.dbox) for shape in tile.shapes(layout.layer(*layer)).each())
        if theirs != ours:
            sys.exit(f"error: {tile.name} in {front_end_path} differs on {layer}: {theirs} against {ours}")
    copied = 0
    for instance in source.cell(design).each_inst():
        if instance.cell_index == source_tile.cell_index():
            array = instance.cell_inst.dup()
            array.cell_index = tile.cell_index()
            top.insert(array)
            copied += 1
    if copied == 0:
        sys.exit(f"error: {front_end_path} holds no {tile.name} arrays")


def metal_shapes(number):
    """Drawn and pin shapes of a metal outside the hard blocks, vias and cells included."""
    found = db.Region()
    for datatype in (0, 2):
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_cells("RM_IHPSG13_*")
        shapes.unselect_cells("sg13g2_IOPad*")
        shapes.unselect_cells("sg13g2_Filler*")
        shapes.unselect_cells("sg13g2_Corner")
        shapes.unselect_cells("bondpad_*")
        found.insert(db.Region(shapes))
    return found.merged()


# METAL1
# Rows of fill cells carry only their rails, so each row gets a line of 2 um squares between the
# rails, 0.67 um clear of each. The same rows continue where no cell stands, as in the monitor
# keep-out.
metal1_area = (fill_cells + (inside - outlines)) & inside
metal1_area -= cells.sized(um(0.5))
metal1_area -= blocks.sized(um(1.0))
metal1_area -= metal_shapes(METALS["Metal1"]).sized(um(0.5))
metal1_tile = fill_cell("katydidon_fill_metal1", [((METALS["Metal1"], FILL), (0.3, 0.89, 2.3, 2.89))])
if row_origin is not None:
    tiled_fill(metal1_area, metal1_tile, (0.3, 0.89, 2.3, 2.89), (2.6, row_height), (0.3, row_origin + 0.89))

# METAL2 TO METAL5
# Squares 1 um clear of the hard blocks, whose own metal is not read, and clear of every wire and
# via. The SRAMs end at Metal4, so Metal5 is filled over them between the grid's straps. Metal2
# holds the pin access and the grid's via stacks, so it takes a finer pattern to reach its
# density: 2 um squares on a 2.6 um grid, 0.45 um clear. The others take 3 um squares on a 4 um
# grid, 0.5 um clear.
patterns = {
    "Metal2": (2.0, 2.6, 0.45),
    "Metal3": (3.0, 4.0, 0.5),
    "Metal4": (3.0, 4.0, 0.5),
    "Metal5": (3.0, 4.0, 0.5),
}
#
# Between dense wiring the squares rarely fit, and an 800 um window over standard cells and SRAMs
# came out at 24.9% of Metal2 and Metal3 against the 25% minimum (M2Fil.h, M3Fil.h). A second pass
# puts 1 um squares on a 1.42 um grid into what the first pass left, 0.42 um clear of its squares.
# An empty window keeps the first pattern's density, well under the 75% maximum.
def fill_shapes(number):
    shapes = top.begin_shapes_rec(layout.layer(number, FILL))
    shapes.unselect_cells("RM_IHPSG13_*")
    return db.Region(shapes)


for name, (size, pitch, clearance) in patterns.items():
    number = METALS[name]
    keepout = pads if name == "Metal5" else blocks
    area = inside - keepout.sized(um(1.0)) - metal_shapes(number).sized(um(clearance))
    metal_tile = fill_cell(f"katydidon_fill_{name.lower()}", [((number, FILL), (0.0, 0.0, size, size))])
    tiled_fill(area, metal_tile, (0.0, 0.0, size, size), (pitch, pitch))
    small_area = area - fill_shapes(number).sized(um(0.42))
    small_tile = fill_cell(f"katydidon_fill_{name.lower()}_small", [((number, FILL), (0.0, 0.0, 1.0, 1.0))])
    tiled_fill(small_area, small_tile, (0.0, 0.0, 1.0, 1.0), (1.42, 1.42))

for cell in (tile, metal1_tile):
    print(f"{cell.name}: {sum(1 for _ in cell.each_parent_inst())} arrays")
layout.write(out_path)
