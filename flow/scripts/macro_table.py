#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument('output', help='table in reStructuredText')
parser.add_argument('--signoff', required=True, help='folder of the whole sign-off run')
parser.add_argument('--netlist', required=True, help='final netlist')
parser.add_argument('--odb', required=True, help='final database')
parser.add_argument('--capture-log', help='log of capture_distance.tcl; run on --odb when not given')
parser.add_argument('--config', default=os.path.join(ROOT, 'signoff/katydidon.toml'))
arguments = parser.parse_args()
failures = []


def fail(text):
    failures.append(text)


def read(path):
    try:
        with open(path, errors='replace') as stream:
            return stream.read()
    except OSError as error:
        fail(f'{path}: {error.strerror}')
        return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# MACROS OF THE NETLIST
config = tomllib.load(open(arguments.config, 'rb'))
masters = {macro['name'] for macro in config.get('macro', [])}
macros = {}
text = read(arguments.netlist)
if text is not None:
    for master, instance in re.findall(r'^\s*(\S+)\s+\\?(\S+)\s*\(', text, re.M):
        if master in masters:
            macros[instance] = master
if not macros:
    fail(f'{arguments.netlist}: no instance of {", ".join(sorted(masters))}')

# SIGN-OFF RUN OF THIS DATABASE
report = read(os.path.join(arguments.signoff, 'report.json'))
if report is not None:
    try:
        report = json.loads(report)
        judged = report['inputs'][config['files']['odb']]
    except (ValueError, KeyError) as error:
        fail(f'{arguments.signoff}/report.json: no sha256 of the database ({error!r})')
    else:
        if not os.path.exists(arguments.odb):
            fail(f'{arguments.odb} missing')
        elif sha256(arguments.odb) != judged:
            fail(f'{arguments.signoff} judged another database than {arguments.odb}')

# MBIST THROUGH SPI ON THE FINAL NETLIST
# Each run of the mbist test (all ones and each random start) reports every macro, and all runs
# must agree.
logs = sorted(glob.glob(os.path.join(arguments.signoff, 'gatesim', 'final', 'run.test=mbist*.log')))
if not logs:
    fail(f'{arguments.signoff}/gatesim/final: no mbist log')
results = {instance: {} for instance in macros}
for log in logs:
    text = read(log)
    if text is None:
        continue
    seen = set()
    for line in text.splitlines():
        if not line.startswith('MBIST'):
            continue
        match = re.fullmatch(r'MBIST macro=(\S+) result=(PASS|FAIL)', line.strip())
        if not match:
            fail(f'{log}: unparsed line "{line.strip()}"')
            continue
        name, result = match.groups()
        owners = [instance for instance in macros if name in instance.split('.')]
        if len(owners) != 1:
            fail(f'{log}: MBIST macro {name} matches {len(owners)} macros of the netlist')
            continue
        if owners[0] in seen:
            fail(f'{log}: {name} reported twice')
        seen.add(owners[0])
        results[owners[0]][os.path.basename(log)] = result
    for instance in sorted(set(macros) - seen):
        fail(f'{log}: no MBIST result for {instance}')

# CAPTURE DISTANCE ON THE FINAL LAYOUT
capture_log = arguments.capture_log
if capture_log is None:
    capture_log = os.path.splitext(arguments.output)[0] + '_capture.log'
    os.makedirs(os.path.dirname(os.path.abspath(capture_log)), exist_ok=True)
    environment = dict(os.environ, ODB=os.path.abspath(arguments.odb), FLOW_DIR=os.path.join(ROOT, 'flow'))
    try:
        with open(capture_log, 'w') as stream:
            run = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '4', '-exit',
                                  os.path.join(ROOT, 'flow/scripts/capture_distance.tcl')],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=900)
        if run.returncode not in (0, 1):
            fail(f'capture_distance.tcl exited with {run.returncode}, see {capture_log}')
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f'capture_distance.tcl did not run: {error}')
distance = {}
pin_failures = {}
limit = None
verdict = None
text = read(capture_log)
for line in (text or '').splitlines():
    line = line.strip()
    row = re.fullmatch(r'(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)', line)
    pin = re.fullmatch(r'FAIL (\S+?)/(\S+) (?:to \S+: [\d.]+ um|reaches logic before a flop)', line)
    summary = re.fullmatch(r'capture distance: (PASS|FAIL), .*?(?:within|over) ([\d.]+) um.*', line)
    if not line or re.match(r'(OpenROAD \S+|Features included|This program is licensed|'
                            r'Components of this program|\[INFO )', line):
        continue
    elif re.fullmatch(r'macro\s+pins\s+worst_um\s+mean_um\s+buffers', line):
        continue
    elif row:
        distance[row.group(1)] = float(row.group(3))
    elif pin:
        pin_failures.setdefault(pin.group(1), []).append(line)
    elif summary:
        verdict, limit = summary.group(1), float(summary.group(2))
    else:
        fail(f'{capture_log}: unparsed line "{line}"')
if text is not None and verdict is None:
    fail(f'{capture_log}: no capture distance verdict')

# TABLE
rows = []
for instance in sorted(macros):
    runs = results[instance]
    values = set(runs.values())
    if len(values) > 1:
        fail(f'{instance}: MBIST runs disagree: '
             + ', '.join(f'{log} {result}' for log, result in sorted(runs.items())))
    mbist = values.pop() if len(values) == 1 else ('disagree' if values else 'none')
    if mbist == 'FAIL':
        fail(f'{instance}: MBIST result FAIL')
    elif mbist == 'none' and logs:
        fail(f'{instance}: no MBIST result in any run')
    worst = distance.get(instance)
    if worst is None:
        fail(f'{instance}: no capture distance in {capture_log}')
    elif limit is not None and worst > limit:
        fail(f'{instance}: worst DOUT pin {worst:.1f} um from its capture flop, over {limit:g} um')
    for line in pin_failures.get(instance, []):
        fail(f'{instance}: {line}')
    good = (mbist == 'PASS' and worst is not None and limit is not None and worst <= limit
            and instance not in pin_failures and len(runs) == len(logs))
    rows.append((instance, macros[instance], f'{mbist} ({len(runs)} of {len(logs)} runs)',
                 'none' if worst is None else f'{worst:.1f}', 'PASS' if good else 'FAIL'))
for instance in sorted(set(distance) - set(macros)):
    fail(f'{capture_log}: {instance} is no macro of {arguments.netlist}')

limit_text = f'{limit:g}' if limit is not None else '?'
header = ('instance', 'master', 'MBIST through SPI', f'worst DOUT to flop (um, limit {limit_text})', 'verdict')
widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
rule = '  '.join('=' * width for width in widths)
lines = [rule, '  '.join(f'{cell:{width}s}' for cell, width in zip(header, widths)).rstrip(), rule]
lines += ['  '.join(f'{cell:{width}s}' for cell, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, 'w') as stream:
    stream.write('\n'.join(lines) + '\n')
print('\n'.join(lines))

for failure in failures:
    print(f'FAIL {failure}')
print(f'macro table: {"FAIL" if failures else "PASS"}, {len(macros)} macros, {len(logs)} mbist runs, '
      f'{arguments.output}')
sys.exit(1 if failures else 0)
