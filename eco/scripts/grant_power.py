#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import sys

OUTPUTS = [f"grant_vc[{bit}]" for bit in range(10)] + ["grant_frm", "grant_parity"]
INSTANCES = {f"grant_vc[{bit}]": f"g_grant_vc[{bit}].u_pad" for bit in range(10)}
INSTANCES.update(grant_frm="u_pad_grant_frm", grant_parity="u_pad_grant_parity", grant_valid="u_pad_grant_valid")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def bits(vc, frm, parity):
    return [(vc >> bit) & 1 for bit in range(10)] + [frm, parity]


# TRACE
def read_trace(path):
    window = {}
    records = []
    grant_line = re.compile(r"GRANT (\d+) (\d+\.\d+) ([01]) ([0-9a-f]{3}) ([01]) ([01])$")
    reset_line = re.compile(r"RESET (\d+) (\d+\.\d+)$")
    figure_line = re.compile(r"FIGURE traffic_(start|end)_ns (\d+)$")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if match := grant_line.match(line):
                cycle, time, valid, vc, frm, parity = match.groups()
                vc = int(vc, 16)
                if vc > 0x3FF:
                    fail(f"{path}:{number}: grant_vc out of range in {line!r}")
                records.append((int(cycle), float(time), "grant", int(valid), bits(vc, int(frm), int(parity))))
            elif match := reset_line.match(line):
                records.append((int(match.group(1)), float(match.group(2)), "reset", 0, None))
            elif match := figure_line.match(line):
                if match.group(1) in window:
                    fail(f"{path}:{number}: second traffic_{match.group(1)}_ns figure")
                window[match.group(1)] = float(match.group(2))
            else:
                fail(f"{path}:{number}: unparsed line {line!r}")
    for edge in ("start", "end"):
        if edge not in window:
            fail(f"{path}: no FIGURE traffic_{edge}_ns")
    if window["end"] <= window["start"]:
        fail(f"{path}: traffic window ends before it starts")
    if not records or records[0][2] != "grant":
        fail(f"{path}: no output sample before the first reset")
    for before, after in zip(records, records[1:]):
        if after[0] < before[0] or (after[0] == before[0] and not (before[2] == "grant" and after[2] == "reset")):
            fail(f"{path}: records out of order at cycle {after[0]}")
    return window["start"], window["end"], records


# COUNTS
def count(start, end, records):
    simulated = [0] * 12
    hold_rule = [0] * 12
    valid_changes = 0
    grants = 0
    back_to_back = 0
    driven = records[0][4]
    valid = records[0][3]
    held = [0] * 12
    last_grant_cycle = None

    for cycle, time, kind, new_valid, values in records:
        inside = start < time <= end
        if kind == "reset":
            if inside:
                hold_rule = [total + level for total, level in zip(hold_rule, held)]
            held = [0] * 12
            last_grant_cycle = None
            continue

        if inside:
            simulated = [total + (old != new) for total, old, new in zip(simulated, driven, values)]
            valid_changes += valid != new_valid
        driven, valid = values, new_valid
        if not new_valid:
            continue

        if inside:
            hold_rule = [total + (old != new) for total, old, new in zip(hold_rule, held, values)]
            grants += 1
            back_to_back += last_grant_cycle == cycle - 1
        held = values
        last_grant_cycle = cycle

    if grants == 0:
        fail("no grant in the traffic window")
    return simulated, hold_rule, valid_changes, grants, back_to_back


# LIBERTY
def liberty_groups(text):
    """Nested (name, arguments, attributes, children) of a Liberty text."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("library_file", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1][2][token] = " ".join(value)
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            arguments = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
            index += 1 if index < len(tokens) and tokens[index] in "{;" else 0
            continue
        index += 1
    return root


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def interpolate(axis, position):
    """Index and weight of position on axis, extrapolating beyond the ends as OpenSTA does."""
    index = min(max(bisect.bisect_right(axis, position) - 1, 0), len(axis) - 2)
    return index, (position - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, slew, load):
    rows = numbers(table[2]["index_1"][0][0])
    columns = numbers(table[2]["index_2"][0][0])
    values = [numbers(row) for row in table[2]["values"][0]]
    if len(values) != len(rows) or any(len(row) != len(columns) for row in values):
        fail(f"table {table[1]} does not match its indices")
    row, row_weight = interpolate(rows, slew)
    column, column_weight = interpolate(columns, load)
    low = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    high = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def read_cell(path, cell_name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    libraries = children(liberty_groups(text), "library")
    if not libraries:
        fail(f"{path}: no library group")
    library = libraries[0]
    if library[2].get("capacitive_load_unit") != [["1", "pf"]] or library[2].get("voltage_unit") != "1V":
        fail(f"{path}: units other than 1 pF and 1 V")
    cells = [cell for cell in children(library, "cell") if cell[1] == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")
    outputs = [pin for pin in children(cells[0], "pin") if pin[2].get("direction") == "output"]
    if len(outputs) != 1:
        fail(f"{path}: {cell_name} has no single output pin")
    pin = outputs[0]

    tables = {}
    for group in children(pin, "internal_power"):
        found = {child[0]: child for child in group[3]}
        if set(found) != {"rise_power", "fall_power"}:
            fail(f"{path}: {cell_name} internal_power without rise_power and fall_power")
        tables[group[2].get("related_pg_pin", "")] = found
    if not tables:
        fail(f"{path}: {cell_name} pin {pin[1][0]} has no internal_power")

    # OpenSTA takes the voltage of the pin's related power pin, and a pin without capacitance counts as 0.
    supplies = {entry[0]: float(entry[1]) for entry in library[2].get("voltage_map", [])}
    names = {pg[1][0]: pg[2].get("voltage_name") for pg in children(cells[0], "pg_pin")}
    supply = names.get(pin[2].get("related_power_pin"))
    if supply not in supplies:
        fail(f"{path}: no voltage for the related power pin of {cell_name} pin {pin[1][0]}")
    pin_pf = float(pin[2].get("capacitance", library[2].get("default_output_pin_cap", "0")))
    return tables, supply, supplies[supply], pin_pf


def read_slews(path):
    slews = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in INSTANCES:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                try:
                    slews[fields[0]] = (float(fields[1]), float(fields[2]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for output in OUTPUTS:
        if output not in slews:
            fail(f"{path}: no slew for {output}")
    return slews


# SIGN-OFF FIGURES
def read_signoff(directory):
    power = {}
    activity = {}
    table = f"{directory}/power/instances.tsv"
    summary = f"{directory}/report.json"
    annotation = f"{directory}/activity/activity.tcl"
    wanted = {instance: output for output, instance in INSTANCES.items()}
    try:
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{table}: unexpected header {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{table}: unparsed line {line.strip()!r}")
                if fields[0] in wanted:
                    power[wanted[fields[0]]] = [float(value) for value in fields[2:]]
        pattern = re.compile(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}')
        with open(annotation) as handle:
            for line in handle:
                if match := pattern.match(line):
                    name = match.group(1).replace("\\", "")
                    if name in INSTANCES:
                        activity[name] = (float(match.group(2)), float(match.group(3)))
        with open(summary) as handle:
            chip_mw = json.load(handle).get("figures", {}).get("power_mw")
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{summary}: {error}")
    if not isinstance(chip_mw, (int, float)):
        fail(f"{summary}: no power_mw figure")
    for output in INSTANCES:
        if output not in power:
            fail(f"{table}: no row for {INSTANCES[output]}")
        if output not in activity:
            fail(f"{annotation}: no activity for port {output}")
    return power, activity, chip_mw


# REPORT
parser = argparse.ArgumentParser()
parser.add_argument("trace")
parser.add_argument("--liberty")
parser.add_argument("--cell", default="sg13g2_IOPadOut16mA")
parser.add_argument("--load-pf", type=float, default=10.0)
parser.add_argument("--slews", help="output, c2p rise slew and fall slew in ns, one output a line")
parser.add_argument("--signoff")
arguments = parser.parse_args()
if arguments.liberty and not arguments.slews:
    parser.error("--liberty needs --slews")

start, end, records = read_trace(arguments.trace)
simulated, hold_rule, valid_changes, grants, back_to_back = count(start, end, records)
window_s = (end - start) * 1e-9

print(f"window {start:.0f} ns to {end:.0f} ns ({end - start:.0f} ns)")
print(f"grants {grants}, back to back {back_to_back}, grant_valid transitions {valid_changes}")
print()
print(f"{'output':14} {'simulated':>10} {'hold_rule':>10} {'removed':>10}")
for name, before, after in zip(OUTPUTS, simulated, hold_rule):
    print(f"{name:14} {before:10d} {after:10d} {before - after:10d}")
print(f"{'total':14} {sum(simulated):10d} {sum(hold_rule):10d} {sum(simulated) - sum(hold_rule):10d}")

if arguments.liberty:
    tables, supply, voltage, pin_pf = read_cell(arguments.liberty, arguments.cell)
    slews = read_slews(arguments.slews)
    switching_pj = 0.5 * (arguments.load_pf + pin_pf) * voltage ** 2
    print()
    print(f"{arguments.cell}: {arguments.load_pf:g} pF load, pad pin {pin_pf:g} pF, {supply} {voltage:g} V, "
          f"switching {switching_pj:.4f} pJ per transition")
    print(f"{'liberty':14} {'rise_ns':>8} {'fall_ns':>8} " + " ".join(f"{'pJ ' + name:>10}" for name in tables)
          + f" {'pJ/trans':>9} {'mW':>8} {'mW after':>8} {'saved':>8}")
    totals = [0.0, 0.0]
    for index, name in enumerate(OUTPUTS):
        rise_ns, fall_ns = slews[name]
        internal = [(table_value(pair["rise_power"], rise_ns, arguments.load_pf)
                     + table_value(pair["fall_power"], fall_ns, arguments.load_pf)) / 2 for pair in tables.values()]
        joules = (sum(internal) + switching_pj) * 1e-12
        before_mw = simulated[index] * joules / window_s * 1e3
        after_mw = hold_rule[index] * joules / window_s * 1e3
        totals = [totals[0] + before_mw, totals[1] + after_mw]
        print(f"{name:14} {rise_ns:8.4f} {fall_ns:8.4f} " + " ".join(f"{value:10.4f}" for value in internal)
              + f" {joules * 1e12:9.4f} {before_mw:8.4f} {after_mw:8.4f} {before_mw - after_mw:8.4f}")
    print(f"{'12 pads':14} {'':8} {'':8} " + " ".join(f"{'':10}" for _ in tables)
          + f" {'':9} {totals[0]:8.4f} {totals[1]:8.4f} {totals[0] - totals[1]:8.4f}")

if arguments.signoff:
    power, activity, chip_mw = read_signoff(arguments.signoff)
    print()
    print(f"{'sign-off':14} {'density/s':>11} {'transitions':>11} {'simulated':>10} {'pJ/trans':>9} "
          f"{'mW':>8} {'mW after':>8}")
    before_mw = after_mw = 0.0
    for index, name in enumerate(OUTPUTS + ["grant_valid"]):
        density, _ = activity[name]
        internal_w, switching_w, leakage_w, total_w = power[name]
        transitions = density * window_s
        joules = (internal_w + switching_w) / density if density else math.nan
        measured = simulated[index] if index < 12 else valid_changes
        after = hold_rule[index] if index < 12 else valid_changes
        # Internal and switching power follow the pad pin's density, and leakage is kept as it is.
        predicted_w = joules * after / window_s + leakage_w if density else total_w
        print(f"{name:14} {density:11.5g} {transitions:11.1f} {measured:10d} {joules * 1e12:9.4f} "
              f"{total_w * 1e3:8.4f} {predicted_w * 1e3:8.4f}")
        if index < 12:
            before_mw += total_w * 1e3
            after_mw += predicted_w * 1e3
    print(f"{'12 pads':14} {'':11} {'':11} {'':10} {'':9} {before_mw:8.4f} {after_mw:8.4f}")
    print(f"saving {before_mw - after_mw:.4f} mW")
    print(f"chip {chip_mw:.4f} mW before, {chip_mw - (before_mw - after_mw):.4f} mW after")
