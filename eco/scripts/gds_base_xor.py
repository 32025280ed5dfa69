#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a metal-only ECO may change. Every datatype of these layer numbers is left out, any other
# layer found in either file is compared, including layers the kit does not name.
BACK_END = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim",
            "Passiv", "dfpad", "NoMetFiller"]
MUST_HAVE = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"]
FRONT_END = ["Activ", "GatPoly", "NWell", "PWell", "nBuLay", "nSD", "pSD", "ThickGateOx", "SalBlock", "PolyRes", "Cont"]
TEXT_KEY = "text"
BOX_LIMIT = 10

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def read_layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path} (is PDK_ROOT set?)")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        raise CheckError(f"{path} has no cell {arguments.top}")
    return layout


def micron_box(layout, box):
    return (f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
            f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")


def first_boxes(region):
    boxes = [polygon.bbox() for polygon in region.each()]
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return boxes[:BOX_LIMIT]


def compare_polygons(spec, store):
    regions = []
    for layout in layouts:
        top = layout.cell(arguments.top)
        regions.append(db.Region(top.begin_shapes_rec(layout.layer(*spec)), store))
    difference = (regions[0] ^ regions[1]).merged()
    return regions[0].count(), regions[1].count(), difference


def compare_texts(spec, store):
    collections = []
    for layout in layouts:
        top = layout.cell(arguments.top)
        collections.append(db.Texts(top.begin_shapes_rec(layout.layer(*spec)), store))
    if collections[0].is_empty() and collections[1].is_empty():
        return None

    # Each text becomes a 2 x 2 dbu box carrying its string, and the booleans match the strings too,
    # so a renamed label at the same place is caught as well as a moved one.
    markers = [texts.polygons(1, TEXT_KEY) for texts in collections]
    same = db.PropertyConstraint.SamePropertiesConstraint
    removed = markers[0].not_(markers[1], same)
    added = markers[1].not_(markers[0], same)
    return collections[0].count(), collections[1].count(), removed, added


def text_lines(layout, region, change):
    lines = []
    for polygon in region.each():
        lines.append((polygon.bbox().center(), polygon.properties().get(TEXT_KEY, "?")))
    lines.sort(key=lambda entry: (entry[0].y, entry[0].x))
    return [f"    {change} {string!r} at ({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"
            for point, string in lines[:BOX_LIMIT]]


start = time.time()
report = [f"Base-layer XOR of {arguments.top}", ""]
status = 2
try:
    # INPUTS
    names = read_layer_names(arguments.layer_properties)
    excluded_numbers = {}
    for base in BACK_END:
        numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] == base}
        if not numbers:
            raise CheckError(f"the layer properties do not name {base}")
        for number in numbers:
            excluded_numbers[number] = base

    layouts = [read_layout(arguments.before), read_layout(arguments.after)]
    if layouts[0].dbu != layouts[1].dbu:
        raise CheckError(f"database units differ ({layouts[0].dbu} um before, {layouts[1].dbu} um after)")
    read_time = time.time() - start

    for label, path, layout in zip(["before", "after"], [arguments.before, arguments.after], layouts):
        report.append(f"{label:8} {os.path.abspath(path)} ({os.path.getsize(path)} bytes, {layout.cells()} cells)")
    report.append(f"top cell {arguments.top}, DBU {layouts[0].dbu} um, deep mode with {arguments.threads} threads")
    report.append(f"layer names from {arguments.layer_properties}")
    report.append("")

    # LAYER SET
    present = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    compared = sorted(spec for spec in present if spec[0] not in excluded_numbers)
    excluded = sorted(spec for spec in present if spec[0] in excluded_numbers)
    if not compared:
        raise CheckError("no layer below Metal1 in either file")
    # An empty Activ, GatPoly or Cont points to a wrong or truncated file, which would also XOR empty.
    for name in MUST_HAVE:
        spec = next((spec for spec, known in names.items() if known == name), None)
        if spec is None:
            raise CheckError(f"the layer properties do not name {name}")
        for layout, path in zip(layouts, [arguments.before, arguments.after]):
            top = layout.cell(arguments.top)
            if layout.find_layer(*spec) is None or top.begin_shapes_rec(layout.find_layer(*spec)).at_end():
                raise CheckError(f"{path} has no {name} ({spec[0]}/{spec[1]}) under {arguments.top}")

    # XOR
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    details = []
    failing = []
    hidden = []
    for spec in compared:
        name = names.get(spec, "(unnamed)")
        before, after, difference = compare_polygons(spec, store)
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        rows.append(f"{name:24} {spec[0]:>4}/{spec[1]:<3} {'polygons':8} {before:>10} {after:>10} {count:>9} {area:>14.3f}")
        if before != after and not count:
            hidden.append(f"{name} {spec[0]}/{spec[1]} ({before} before, {after} after)")
        if count:
            boxes = first_boxes(difference)
            failing.append((name, spec, boxes[0]))
            details.append(f"{name} {spec[0]}/{spec[1]}: {count} differing polygons within "
                           f"{micron_box(layouts[0], difference.bbox())}, first {len(boxes)}:")
            details.extend(f"    {micron_box(layouts[0], box)}" for box in boxes)

        texts = compare_texts(spec, store)
        if texts is None:
            continue
        before, after, removed, added = texts
        count = removed.count() + added.count()
        rows.append(f"{name:24} {spec[0]:>4}/{spec[1]:<3} {'texts':8} {before:>10} {after:>10} {count:>9} {'-':>14}")
        if count:
            first = first_boxes(removed + added)[0]
            failing.append((name + " texts", spec, first))
            details.append(f"{name} {spec[0]}/{spec[1]}: {removed.count()} texts removed or changed, "
                           f"{added.count()} added or changed:")
            details.extend(text_lines(layouts[0], removed, "before"))
            details.extend(text_lines(layouts[1], added, "after "))

    # REPORT
    report.append(f"compared layers ({len(compared)})")
    report.append(f"{'layer':24} {'GDS':>8} {'kind':8} {'before':>10} {'after':>10} {'differing':>9} {'XOR area um2':>14}")
    report.extend(rows)
    report.append("")
    report.append("Shape counts are flat under the top cell. Texts are compared by string and position, "
                  "their size and orientation are not compared.")
    if any(spec not in names for spec in compared):
        report.append("Layers marked (unnamed) are not in the kit's layer table and are compared all the same.")
    if hidden:
        report.append("Shape counts differ on layers that XOR empty: " + ", ".join(hidden) + ". "
                      "The changed shapes lie inside larger shapes of the same layer (the die outline on "
                      "prBoundary, for example) or are cut differently, so they do not fail the check.")
    report.append("")
    absent = sorted(spec for spec, name in names.items()
                    if name.split(".")[0] in FRONT_END and name.split(".")[1] in ("drawing", "block", "filler")
                    and spec not in present)
    report.append("front-end layers of the kit found in neither file: "
                  + (", ".join(f"{names[spec]} {spec[0]}/{spec[1]}" for spec in absent) or "none"))
    report.append("")
    report.append(f"excluded back-end layers ({len(excluded)}), polygons and texts alike")
    for spec in excluded:
        report.append(f"{names.get(spec, excluded_numbers[spec[0]] + ' (datatype not in the kit table)'):24} "
                      f"{spec[0]:>4}/{spec[1]:<3}")
    report.append("")
    if details:
        report.append("differences (um, before and after share one origin)")
        report.extend(details)
        report.append("")
    report.append(f"run time {time.time() - start:.0f} s (reading {read_time:.0f} s)")
    if failing:
        name, spec, box = failing[0]
        report.append(f"FAIL {len(failing)} of {len(rows)} comparisons differ "
                      f"({', '.join(entry[0] for entry in failing)}), first at {name} {spec[0]}/{spec[1]} "
                      f"{micron_box(layouts[0], box)}")
        status = 1
    else:
        report.append(f"PASS all {len(compared)} layers below Metal1 are identical")
        status = 0
except Exception as error:
    report.append("")
    report.append(f"run time {time.time() - start:.0f} s")
    reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
    report.append(f"FAIL the check could not complete: {reason}")
    status = 2

text = "\n".join(report) + "\n"
try:
    with open(arguments.report, "w") as handle:
        handle.write(text)
except OSError as error:
    print(f"FAIL cannot write {arguments.report}: {error}", file=sys.stderr)
    status = 2
sys.stdout.write(text)
sys.exit(status)
