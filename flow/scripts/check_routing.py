#!/usr/bin/env python3
"""Routing layers and keep-out on the routed layout, read from its DEF.

The design's signals are routed on Metal1 to Metal5 (design plan, Floorplan and power grid). This
check reads every regular net of the DEF and fails on:
  - a signal or clock wire, patch or via on TopMetal1 or TopMetal2 (or their cuts),
  - a signal wire, patch or via that reaches into a routing blockage of its own layer (the
    monitor keep-out is one on each of Metal1 to Metal5),
  - a signal port whose pin lies above Metal5 anywhere but on a bond pad, where a padded die's
    ports end on the pad opening.
Supply nets (SPECIALNETS) are left out: the power grid runs on TopMetal1 and TopMetal2 and passes
over the keep-out by design.

Anything in the NETS, PINS, COMPONENTS or BLOCKAGES sections that the parser does not understand
fails the check, as does a missing section.

usage: check_routing.py TECH_LEF DEF
"""
import re
import sys

HIGH_LAYERS = {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}
BOND_PAD = "bondpad_70x70"
BOND_PAD_SIDE_UM = 70.0


class ParseError(Exception):
    pass


def read_lef(path):
    """Default widths of routing layers (um) and the layers of each fixed via."""
    widths, vias = {}, {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            words[0] = words[0].upper()
            if words[0] == "LAYER" and via is None and len(words) >= 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer is not None and via is None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
    if not widths or not vias:
        raise ParseError(f"{path}: no layers or no vias found")
    return widths, vias


def sections(path):
    """The DEF's sections as token lists, with UNITS and the section names found."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError("no UNITS line")
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if match:
            found[name] = (int(match.group(1)), match.group(2))
    return int(units.group(1)), found


def statements(body):
    """Split a section body into statements, each a token list that starts with '-'."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    result, current = [], None
    for token in tokens:
        if token == "-" and current is None:
            current = []
        elif current is None:
            raise ParseError(f"token {token!r} outside a statement")
        elif token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise ParseError("statement without ';'")
    return result


def def_vias(body):
    vias = {}
    for words in statements(body):
        name = words[0]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[name] = set(words[at + 1:at + 4])
        elif "RECT" in words or "POLYGON" in words:
            vias[name] = {words[i + 1] for i, w in enumerate(words) if w in ("RECT", "POLYGON")}
        else:
            raise ParseError(f"via {name}: no layers")
    return vias


def bond_pads(body, dbu):
    boxes = []
    for words in statements(body):
        if len(words) < 2:
            raise ParseError(f"component {' '.join(words)}")
        if words[1] != BOND_PAD:
            continue
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ParseError(f"component {words[0]}: placement")
                x, y = int(words[at + 2]), int(words[at + 3])
                side = int(BOND_PAD_SIDE_UM * dbu)
                boxes.append((x, y, x + side, y + side))
                break
        else:
            raise ParseError(f"bond pad {words[0]} is not placed")
    return boxes


def routing_blockages(body):
    blocked = []
    for words in statements(body):
        if words[0] == "LAYER":
            layer = words[1]
            at = words.index("RECT")
            if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] != "(" or words[at + 8] != ")":
                raise ParseError(f"blockage {' '.join(words)}")
            x0, y0, x1, y1 = (int(words[i]) for i in (at + 2, at + 3, at + 6, at + 7))
            blocked.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] != "PLACEMENT":
            raise ParseError(f"blockage {' '.join(words)}")
    return blocked


def pin_faults(body, pads, dbu):
    """Signal pins above Metal5 that do not lie on a bond pad."""
    faults = []
    for words in statements(body):
        name = words[0]
        if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        layers = [i for i, w in enumerate(words) if w == "LAYER"]
        places = [i for i, w in enumerate(words) if w in ("FIXED", "PLACED", "COVER")]
        if len(layers) != len(places):
            raise ParseError(f"pin {name}: {len(layers)} layers and {len(places)} placements")
        for at, place in zip(layers, places):
            layer = words[at + 1]
            x0, y0, x1, y1 = (int(words[i]) for i in (at + 3, at + 4, at + 7, at + 8))
            px, py = int(words[place + 2]), int(words[place + 3])
            if words[place + 4] != ")":
                raise ParseError(f"pin {name}: placement")
            if layer not in HIGH_LAYERS:
                continue
            box = (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))
            if not any(box[0] >= p[0] and box[1] >= p[1] and box[2] <= p[2] and box[3] <= p[3] for p in pads):
                faults.append(f"port {name} on {layer} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) um, not on a bond pad")
    return faults


def net_shapes(words, vias, widths, dbu):
    """Yield (kind, layers, box in dbu) for every wire, patch and via of one net statement."""
    i = 0
    # connections
    while i < len(words) and words[i] != "+":
        if words[i] == "(":
            close = words.index(")", i)
            i = close + 1
        else:
            i += 1
    while i < len(words):
        if words[i] != "+":
            raise ParseError(f"net {words[0]}: unexpected {words[i]!r}")
        key = words[i + 1]
        i += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i = yield from route(words, i, vias, widths, dbu)
        elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP"):
            i += 1
        elif key == "PROPERTY":
            i += 2
        else:
            raise ParseError(f"net {words[0]}: unknown keyword +{key}")


def route(words, i, vias, widths, dbu):
    layer = None
    last = None
    while i < len(words) and words[i] != "+":
        word = words[i]
        if word == "NEW":
            layer, last = None, None
            i += 1
        elif layer is None:
            if word not in widths:
                raise ParseError(f"net {words[0]}: unknown layer {word!r}")
            layer = word
            i += 1
        elif word in ("TAPER",):
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "(":
            close = words.index(")", i)
            coords = words[i + 1:close]
            if len(coords) not in (2, 3):
                raise ParseError(f"net {words[0]}: point {coords}")
            x = last[0] if coords[0] == "*" else int(coords[0])
            y = last[1] if coords[1] == "*" else int(coords[1])
            if last is not None:
                half = int(widths[layer] * dbu / 2)
                yield ("wire", {layer}, (min(last[0], x) - half, min(last[1], y) - half,
                                         max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            i = close + 1
        elif word == "RECT":
            if words[i + 1] != "(" or words[i + 6] != ")" or last is None:
                raise ParseError(f"net {words[0]}: patch")
            dx0, dy0, dx1, dy1 = (int(w) for w in words[i + 2:i + 6])
            yield ("patch", {layer}, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            i += 7
        elif word == "VIRTUAL":
            close = words.index(")", i)
            coords = words[i + 2:close]
            last = (last[0] if coords[0] == "*" else int(coords[0]), last[1] if coords[1] == "*" else int(coords[1]))
            i = close + 1
        elif word in vias:
            if last is None:
                raise ParseError(f"net {words[0]}: via {word} without a point")
            yield ("via", vias[word], (last[0], last[1], last[0], last[1]))
            i += 1
        else:
            raise ParseError(f"net {words[0]}: unknown token {word!r}")
    return i


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        widths, vias = read_lef(sys.argv[1])
        dbu, found = sections(sys.argv[2])
        for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            if name not in found:
                raise ParseError(f"no {name} section")
        if "VIAS" in found:
            vias.update(def_vias(found["VIAS"][1]))
        pads = bond_pads(found["COMPONENTS"][1], dbu)
        blocked = routing_blockages(found["BLOCKAGES"][1])
        faults = pin_faults(found["PINS"][1], pads, dbu)
        nets = statements(found["NETS"][1])
        if len(nets) != found["NETS"][0]:
            raise ParseError(f"NETS says {found['NETS'][0]} nets, {len(nets)} read")
        shapes = 0
        for words in nets:
            for kind, layers, box in net_shapes(words, vias, widths, dbu):
                shapes += 1
                high = layers & HIGH_LAYERS
                if high:
                    faults.append(f"net {words[0]}: {kind} on {'/'.join(sorted(high))} at "
                                  f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) um")
                for layer, x0, y0, x1, y1 in blocked:
                    if layer in layers and box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                        faults.append(f"net {words[0]}: {kind} on {layer} in the blockage at "
                                      f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) um")
    except (ParseError, ValueError, IndexError, OSError) as error:
        print(f"routing check: FAIL, cannot read the layout: {error}")
        return 1
    print(f"info  {len(nets)} nets, {shapes} wires, patches and vias, {len(pads)} bond pads, "
          f"{len(blocked)} routing blockages")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if len(faults) > 20:
        print(f"FAIL  ... and {len(faults) - 20} more")
    if faults or shapes == 0:
        print(f"routing check: FAIL, {len(faults)} faults, {shapes} shapes read")
        return 1
    print("pass  no signal wire, patch or via above Metal5; no signal routing in a routing blockage; "
          "ports above Metal5 only on bond pads")
    print("routing check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
