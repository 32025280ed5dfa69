import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--max-changed", type=int, required=True)
args = parser.parse_args()

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Routing statements of every regular net, and wire length by layer in DEF units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: unparsed net entry {entry[:60]!r}")
        name = entry.split()[1]
        statements = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            statement = " ".join(part.split("+")[0].split())
            if statement:
                statements.append(statement)
        nets[name] = statements
    return int(units.group(1)), nets


def lengths(statements, units):
    total = defaultdict(float)
    for statement in statements:
        layer = statement.split()[0]
        if "RECT" in statement or "VIRTUAL" in statement:
            continue
        points = POINT.findall(statement)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            if x is not None:
                total[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        tokens = statement.split(")")[-1].split()
        if tokens:
            total[f"{tokens[0]} (vias)"] += 1
    return total


units_before, before = read_nets(args.before)
units_after, after = read_nets(args.after)
if units_before != units_after:
    fail("the two DEFs have different units")

changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
layer_change = defaultdict(float)
with open(args.report, "w") as report:
    report.write(f"nets in the layout before {len(before)}, after {len(after)}, routing changed {len(changed)}\n\n")
    for name in changed:
        was = lengths(before.get(name, []), units_before)
        now = lengths(after.get(name, []), units_after)
        report.write(f"{name}\n")
        for layer in sorted(set(was) | set(now)):
            report.write(f"  {layer:20} {was.get(layer, 0.0):10.2f} -> {now.get(layer, 0.0):10.2f}\n")
            layer_change[layer] += now.get(layer, 0.0) - was.get(layer, 0.0)
    report.write("\nchange by layer (um, vias as counts)\n")
    for layer in sorted(layer_change):
        report.write(f"  {layer:20} {layer_change[layer]:+10.2f}\n")
print(open(args.report).read())
if len(changed) > args.max_changed:
    fail(f"{len(changed)} nets changed their routing, more than {args.max_changed}")
print(f"PASS {len(changed)} nets changed their routing, at most {args.max_changed}")
