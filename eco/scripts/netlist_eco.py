#!/usr/bin/env python3
"""Functional netlist patch: the changed registers' fan-in cones of a resynthesized netlist, as odb edits."""
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp|sighold|IOPad|Corner|Filler)|^RM_IHPSG13|^bondpad")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
PHYSICAL = re.compile(r"^bondpad|^sg13g2_(Filler|Corner)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlymet)")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


WIDTH = 4096
BIASES = (1, 2, 4, 8, 16, 28, 30, 31)   # ones per 32 in each slice of the random words


def liberty_functions(path):
    """Output function of every single-output combinational cell, as a Python expression."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                text = match.group(1)
                if re.search(r"\bI?QN?\b", text):
                    continue
                text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
                functions[(cell, pin)] = text
    return functions


def random_word(key):
    """A repeatable random word for a leaf, with slices of several densities of ones."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    generator = random.Random(seed)
    word = 0
    slice_width = WIDTH // len(BIASES)
    for position, ones in enumerate(BIASES):
        for offset in range(slice_width):
            if generator.randrange(32) < ones:
                word |= 1 << (position * slice_width + offset)
    return word


class Netlist:
    """One flat module of a Yosys JSON file, with the driver of every bit."""

    def __init__(self, path, top, functions):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in list(self.cells.items()):
            if "port_directions" not in cell:
                if not PHYSICAL.match(cell["type"]):
                    raise SystemExit(f"{path}: no pin directions for {cell['type']} (cell {name})")
                del self.cells[name]
                continue
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("<port>", name, index)
        self.value = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def simulate(self, bit):
        """Value of a bit over the random words given to registers, macros, pads and ports."""
        mask = (1 << WIDTH) - 1
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"undriven bit {current}")
            name, pin, index = source
            if name == "<port>" or self.is_sequential(name):
                self.value[current] = random_word(f"{name}/{pin}/{index}")
                stack.pop()
                continue
            cell = self.cells[name]
            inputs = {p: bits[0] for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"}
            waiting = [b for b in inputs.values() if not isinstance(b, str) and b not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions.get((cell["type"], pin))
            if expression is None:
                raise SystemExit(f"no function for {cell['type']}/{pin}")
            values = {p: (self.value[b] if not isinstance(b, str) else self.simulate(b)) for p, b in inputs.items()}
            self.value[current] = eval(expression, {}, values) & mask
            stack.pop()
        return self.value[bit]


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="Yosys JSON of the resynthesized netlist")
    parser.add_argument("--old", required=True, help="Yosys JSON of the frozen synthesized netlist")
    parser.add_argument("--final", required=True, help="Yosys JSON of the frozen routed netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell functions")
    parser.add_argument("--top", default="katydidon")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    new = Netlist(args.new, args.top, functions)
    old = Netlist(args.old, args.top, functions)
    final = Netlist(args.final, args.top, functions)

    # SIGNATURES OF THE FROZEN NETLIST
    old_bits = {}
    for bit, (name, pin, index) in old.driver.items():
        if name != "<port>" and not old.is_sequential(name) and not BUFFER.match(old.cells[name]["type"]):
            value = old.simulate(bit)
            if 0 < value < (1 << WIDTH) - 1:
                old_bits.setdefault(value, (name, pin, index))

    # CHANGED REGISTERS
    # A register is changed when it is new, or when the signature of any of its inputs differs.
    added = []
    changed = []
    for name, cell in sorted(new.cells.items()):
        if not new.is_sequential(name) or TIE.match(cell["type"]):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        before = old.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input":
                continue
            if [new.simulate(b) for b in bits] != [old.simulate(b) for b in before["connections"][pin]]:
                changed.append((name, pin))
    removed = sorted(n for n in old.cells if old.is_sequential(n) and n not in new.cells)
    for name in added:
        if not new.cells[name]["type"] in SCAN_TWIN:
            raise SystemExit(f"new register {name} is a {new.cells[name]['type']}, which has no scan twin here")
    for name, pin in changed:
        if name not in final.cells:
            raise SystemExit(f"changed register {name} is not in the routed netlist")
    if removed:
        raise SystemExit(f"registers removed by the change, not handled: {removed}")

    # CONE COPY
    # An input bit of a changed or added register is traced back through the gates of the new
    # netlist. A bit whose function the frozen netlist already has (or its complement) is taken
    # from the routed netlist at the output of that gate; registers, macros and pads are taken by
    # name. Buffers of the new netlist are looked through.
    mask = (1 << WIDTH) - 1
    refs = {}
    gates = []

    def frozen_gate(value):
        old_name, old_pin, _ = old_bits[value]
        if old_name in final.cells and \
                re.sub(r"_\d+$", "", final.cells[old_name]["type"]) == re.sub(r"_\d+$", "", old.cells[old_name]["type"]):
            return ("pin", old_name, old_pin)
        return None

    def leaf(bit):
        """The routed netlist's source of a bit, or None where gates must be copied."""
        if isinstance(bit, str):
            raise SystemExit(f"constant {bit} at a cone input is not handled")
        name, pin, index = new.driver[bit]
        if name == "<port>":
            return ("port", name, index)
        if new.is_sequential(name):
            if name not in final.cells and name not in added:
                raise SystemExit(f"cone input {name} is not in the routed netlist")
            return ("new", f"{args.prefix}_n{bit}") if name in added else ("pin", name, pin)
        value = new.simulate(bit)
        if value in old_bits and frozen_gate(value):
            return frozen_gate(value)
        return None

    def through_buffers(bit):
        while not isinstance(bit, str):
            name = new.driver[bit][0]
            if name == "<port>" or not BUFFER.match(new.cells.get(name, {}).get("type", "")):
                break
            bit = new.cells[name]["connections"]["A"][0]
        return bit

    def complement_leaf(bit):
        if isinstance(bit, str) or new.driver[bit][0] == "<port>" or new.is_sequential(new.driver[bit][0]):
            return None
        value = mask & ~new.simulate(bit)
        if value in old_bits:
            return frozen_gate(value)
        return None

    def cost(bit, seen):
        """Gates that resolve() would add for a bit, beyond those already made or counted."""
        bit = through_buffers(bit)
        if bit in refs or bit in seen or leaf(bit) is not None:
            return 0
        seen.add(bit)
        if complement_leaf(bit) is not None:
            return 1
        cell = new.cells[new.driver[bit][0]]
        return 1 + sum(cost(b[0], seen) for p, b in cell["connections"].items()
                       if cell["port_directions"][p] == "input")

    def add_gate(kind, pins, out_pin, tag):
        net = f"{args.prefix}_n{tag}"
        gates.append((f"{args.prefix}_g{len(gates)}", kind, pins + [(out_pin, ("new", net))]))
        return ("new", net)

    def resolve(bit):
        bit = through_buffers(bit)
        if bit in refs:
            return refs[bit]
        found = leaf(bit)
        if found is None:
            inverse = complement_leaf(bit)
            if inverse is not None:
                found = add_gate("sg13g2_inv_1", [("A", inverse)], "Y", bit)
            else:
                name, out_pin, _ = new.driver[bit]
                cell = new.cells[name]
                pins = [(p, resolve(b[0])) for p, b in sorted(cell["connections"].items())
                        if cell["port_directions"][p] == "input"]
                found = add_gate(cell["type"], pins, out_pin, bit)
        refs[bit] = found
        return found

    def cone_bits(bit):
        result = []
        stack = [bit]
        seen = set()
        while stack:
            current = through_buffers(stack.pop())
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            name = new.driver[current][0]
            if name == "<port>" or new.is_sequential(name):
                continue
            result.append(current)
            cell = new.cells[name]
            stack.extend(b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input")
        return result

    sys.setrecursionlimit(100000)
    connections = []
    patches = []

    # A changed input whose new function only adds ones to the old one (or only removes them) is
    # made as the old net ORed (or ANDed) with the cheapest net of the new cone that covers the
    # difference, when that costs fewer gates than the whole cone.
    for name, pin in changed:
        old_bit = old.cells[name]["connections"][pin][0]
        new_bit = new.cells[name]["connections"][pin][0]
        before = old.simulate(old_bit)
        after = new.simulate(new_bit)
        best = (cost(new_bit, set()), None)
        for bit in cone_bits(new_bit):
            value = new.simulate(bit)
            for inverted in (False, True):
                term = mask & ~value if inverted else value
                if before & ~after == 0 and term & ~after == 0 and after & ~before & ~term == 0:
                    form = "or"
                elif after & ~before == 0 and after & ~term == 0 and before & ~after & term == 0:
                    form = "and"
                else:
                    continue
                price = cost(bit, set()) + 1
                if price < best[0]:
                    best = (price, (bit, inverted, form))
        if best[1] is None:
            connections.append((name, pin, resolve(new_bit)))
            continue
        bit, inverted, form = best[1]
        term = resolve(bit)
        old_net = ("register", name, pin)
        if form == "or":
            kind, pins, out_pin = ("sg13g2_nand2b_1", [("A_N", old_net), ("B", term)], "Y") if inverted \
                else ("sg13g2_or2_1", [("A", old_net), ("B", term)], "X")
        else:
            kind, pins, out_pin = ("sg13g2_nor2b_1", [("A", term), ("B_N", old_net)], "Y") if inverted \
                else ("sg13g2_and2_1", [("A", old_net), ("B", term)], "X")
        patches.append((name, pin, form, inverted))
        connections.append((name, pin, add_gate(kind, pins, out_pin, f"patch{len(patches)}")))

    for name in added:
        for pin, bits in sorted(new.cells[name]["connections"].items()):
            if new.cells[name]["port_directions"][pin] == "input" and pin not in ("CLK",):
                connections.append((name, pin, resolve(bits[0])))

    # TCL EDITS
    def net_ref(ref):
        if ref[0] == "new":
            return f"[eco_net {ref[1]}]"
        if ref[0] == "port":
            return f"[eco_port_net {tcl_quote(ref[1])}]"
        if ref[0] == "register":
            return f"[eco_pin_net {tcl_quote(odb_name(ref[1]))} {ref[2]}]"
        return f"[eco_driver_net {tcl_quote(odb_name(ref[1]))} {ref[2]}]"

    lines = ["# Generated by eco/scripts/netlist_eco.py from the resynthesized netlist; not edited by hand.",
             f"# registers added {len(added)}, register inputs changed {len(changed)}, gates added {len(gates)}", ""]
    lines.append("# REGISTERS")
    for name in added:
        cell = new.cells[name]
        q_bit = cell["connections"]["Q"][0]
        lines.append(f"eco_register {tcl_quote(odb_name(name))} {SCAN_TWIN[cell['type']]} {args.prefix}_n{q_bit}")
    lines.append("")
    lines.append("# GATES")
    for instance, kind, pins in gates:
        lines.append(f"eco_gate {instance} {kind} [list " + " ".join(f"{p} {net_ref(r)}" for p, r in pins) + "]")
    lines.append("")
    lines.append("# REGISTER INPUTS")
    for name, pin, ref in connections:
        lines.append(f"eco_connect {tcl_quote(odb_name(name))} {pin} {net_ref(ref)}")
    lines.append("")
    lines.append("# CLOCKS")
    for name in added:
        clock_bit = new.cells[name]["connections"]["CLK"][0]
        reference = next((load for load, pin, _ in new.loads[clock_bit]
                          if load not in added and pin == "CLK" and load in final.cells), None)
        if reference is None:
            raise SystemExit(f"no frozen register shares the clock of {name}")
        lines.append(f"eco_clock {tcl_quote(odb_name(name))} {tcl_quote(odb_name(reference))}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers added: {len(added)}\n")
        handle.writelines(f"  {name} {new.cells[name]['type']}\n" for name in added)
        handle.write(f"register inputs changed: {len(changed)}\n")
        for name, pin in changed:
            patch = next((p for p in patches if p[:2] == (name, pin)), None)
            how = f"old net {patch[2].upper()} {'inverted ' if patch[3] else ''}term" if patch else "whole cone"
            handle.write(f"  {name} {pin}: {how}\n")
        handle.write(f"gates added: {len(gates)}\n")
        counts = defaultdict(int)
        for _, kind, _ in gates:
            counts[kind] += 1
        handle.writelines(f"  {kind} {count}\n" for kind, count in sorted(counts.items()))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
