#!/usr/bin/env python3
"""No register that drives the parameter table's port may be cleared asynchronously by rst_n."""
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

MACRO = "u_core.u_param_ram.u_macro"
MACRO_INPUTS = re.compile(r"^A_(MEN|WEN|REN|ADDR|DIN)$")
FUNCTIONAL_MODE = {"test_mode": 0, "scan_en": 0}
RESET_PINS = ("RESET_B", "SET_B")
PHYSICAL = re.compile(r"^bondpad|^sg13g2_(Filler|Corner)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def liberty_cells(paths):
    """Output functions of the combinational cells, and the names of every other cell."""
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    for cell in sequential:
        functions.pop(cell, None)
    return functions


def evaluate(text, values):
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="katydidon")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.netlist, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    functions = liberty_cells(args.liberty)

    # NETLIST
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        script = "".join(f"read_liberty -lib {path}; " for path in args.liberty)
        script += f"read_verilog {args.netlist}; hierarchy -top {args.top}; write_json {json_path}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {args.netlist}: {result.stderr.strip()[-300:]}")
        module = json.load(open(json_path))["modules"][args.top]

    unknown = sorted({cell["type"] for cell in module["cells"].values()
                      if "port_directions" not in cell and not PHYSICAL.match(cell["type"])})
    if unknown:
        fail(f"no Liberty view for the cells {', '.join(unknown)}")
    driver = {}
    loads = defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            for index, bit in enumerate(bits):
                if direction == "output":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    ports = module["ports"]
    port_bit = {}
    for name, port in ports.items():
        for bit in port["bits"]:
            port_bit[bit] = name

    # CONSTANTS OF THE FUNCTIONAL MODE
    # test_mode and scan_en come in through their pads, whose outputs are followed through buffers.
    value = {"0": 0, "1": 1}
    for port_name, level in FUNCTIONAL_MODE.items():
        if port_name not in ports:
            fail(f"the netlist has no port {port_name}")
        for bit in ports[port_name]["bits"]:
            value[bit] = level
            for load, _ in loads[bit]:
                cell = module["cells"][load]
                if cell["type"].startswith("sg13g2_IOPadIn"):
                    for pin, bits in cell["connections"].items():
                        if cell.get("port_directions", {}).get(pin) == "output":
                            for out in bits:
                                value[out] = level

    def pin_values(cell):
        return {pin: bits[0] for pin, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(pin) != "output" and len(bits) == 1}

    def variables(text):
        return sorted(set(re.findall(r"[A-Za-z_]\w*", text)))

    changed = True
    while changed:
        changed = False
        for name, cell in module["cells"].items():
            outputs = functions.get(cell["type"])
            if not outputs:
                continue
            inputs = pin_values(cell)
            for pin, text in outputs.items():
                out = cell["connections"].get(pin, [None])[0]
                if out is None or out in value:
                    continue
                known = {p: value[inputs[p]] for p in inputs if value.get(inputs[p]) is not None}
                free = [p for p in variables(text) if p not in known]
                results = {evaluate(text, {**known, **dict(zip(free, combo))})
                           for combo in itertools.product((0, 1), repeat=len(free))}
                if len(results) == 1:
                    value[out] = results.pop()
                    changed = True

    live_inputs = {}

    def sensitive_inputs(cell, pin):
        """Inputs of a combinational cell on which the output pin depends in this mode."""
        key = (id(cell), pin)
        if key not in live_inputs:
            live_inputs[key] = find_live(cell, pin)
        return live_inputs[key]

    def find_live(cell, pin):
        text = functions[cell["type"]][pin]
        inputs = pin_values(cell)
        known = {p: value[inputs[p]] for p in inputs if value.get(inputs[p]) is not None}
        free = [p for p in variables(text) if p not in known]
        live = []
        for candidate in free:
            others = [p for p in free if p != candidate]
            for combo in itertools.product((0, 1), repeat=len(others)):
                base = {**known, **dict(zip(others, combo))}
                if evaluate(text, {**base, candidate: 0}) != evaluate(text, {**base, candidate: 1}):
                    live.append(candidate)
                    break
        return [(p, inputs[p]) for p in live if p in inputs]

    def sources(bit):
        """Registers, macros, pads and ports that reach a net through live combinational logic."""
        found = set()
        seen = set()
        work = [bit]
        while work:
            current = work.pop()
            if current in seen or value.get(current) is not None:
                continue
            seen.add(current)
            if current in port_bit:
                found.add(("port", port_bit[current]))
                continue
            if current not in driver:
                found.add(("undriven", str(current)))
                continue
            name, pin = driver[current]
            cell = module["cells"][name]
            if cell["type"] in functions:
                work.extend(net for _, net in sensitive_inputs(cell, pin))
            else:
                found.add((cell["type"], name))
        return found

    # REGISTERS CLEARED ASYNCHRONOUSLY BY RST_N
    # A register is tainted when rst_n, or the output of a tainted register, reaches its clear or set
    # through live logic: its output can then change between clock edges.
    if "rst_n" not in ports:
        fail("the netlist has no port rst_n")
    registers = {name: cell for name, cell in module["cells"].items()
                 if cell["type"] not in functions and any(p in cell["connections"] for p in RESET_PINS)}
    reset_sources = {}
    for name, cell in registers.items():
        found = set()
        for pin in RESET_PINS:
            if pin in cell["connections"]:
                found |= sources(cell["connections"][pin][0])
        reset_sources[name] = found
    rst_pads = {load for bit in ports["rst_n"]["bits"] for load, _ in loads[bit]
                if module["cells"][load]["type"].startswith("sg13g2_IOPad")}
    tainted = {name for name, found in reset_sources.items()
               if any(kind == "port" and source == "rst_n" or source in rst_pads for kind, source in found)}
    changed = True
    while changed:
        changed = False
        for name, found in reset_sources.items():
            if name not in tainted and any(source in tainted for _, source in found):
                tainted.add(name)
                changed = True

    # DRIVERS OF THE PARAMETER TABLE'S PORT
    if MACRO not in module["cells"]:
        fail(f"the netlist has no instance {MACRO}")
    macro = module["cells"][MACRO]
    port_pins = [(pin, bit) for pin, bits in sorted(macro["connections"].items()) if MACRO_INPUTS.match(pin)
                 for bit in bits]
    if len(port_pins) != 1 + 1 + 1 + 10 + 64:
        fail(f"{MACRO} has {len(port_pins)} functional input bits, not 77")
    drivers = set()
    for pin, bit in port_pins:
        drivers |= {name for kind, name in sources(bit) if kind not in ("port", "undriven")}
    registers_found = sorted(name for name in drivers if name in registers)
    others = sorted(name for name in drivers if name not in registers)
    bad = sorted(name for name in registers_found if name in tainted)

    with open(args.report, "w") as handle:
        handle.write(f"netlist {args.netlist}\n")
        handle.write(f"registers cleared asynchronously by rst_n: {len(tainted)}\n")
        handle.write(f"registers driving {MACRO}'s functional inputs: {len(registers_found)}\n")
        handle.writelines(f"  {name}{'  CLEARED BY RST_N' if name in tainted else ''}\n" for name in registers_found)
        handle.write(f"other sources of those inputs: {len(others)}\n")
        handle.writelines(f"  {name} {module['cells'][name]['type']}\n" for name in others)
    if not registers_found:
        fail(f"no register found behind {MACRO}'s functional inputs")
    if bad:
        fail(f"{len(bad)} of the {len(registers_found)} registers that drive {MACRO}'s port are cleared "
             f"asynchronously by rst_n, for example {bad[0]} (report {args.report})")
    print(f"PASS {len(registers_found)} registers drive {MACRO}'s port, none cleared asynchronously by rst_n; "
          f"{len(tainted)} registers elsewhere are (report {args.report})")


if __name__ == "__main__":
    main()
