#!/usr/bin/env python3
import re
import sys


def groups(text, kind):
    """Yield (name, body) of each Liberty group of the given kind, braces matched."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {'{': 1, '}': -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def attribute(text, name):
    match = re.search(r'\b%s\s*:\s*([^;]+);' % name, text)
    return match.group(1).strip() if match else None


def clock_insertion(pin_body):
    for _, body in groups(pin_body, 'timing'):
        if attribute(body, 'timing_type') == 'max_clock_tree_path':
            for _, rise in groups(body, 'cell_rise'):
                values = re.search(r'values\s*\(\s*"([^"]+)"', rise)
                if values:
                    return float(values.group(1).split(',')[0])
    return None


failures = []
models = []
for argument in sys.argv[1:]:
    corner, _, path = argument.partition('=')
    conditions = re.fullmatch(r'(slow|typ|fast)_(\d+)p(\d+)V_(m?\d+)C', corner)
    if not conditions or not path:
        failures.append(f'{argument}: give CORNER=FILE with a corner such as slow_1p08V_125C')
        continue
    voltage = float(f'{conditions.group(2)}.{conditions.group(3)}')
    temperature = float(conditions.group(4).replace('m', '-'))
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f'{path}: {error}')
        continue
    cells = dict(groups(text, 'cell'))
    if 'katydidon' not in cells:
        failures.append(f'{path}: no cell katydidon')
        continue
    for key, wanted in (('nom_voltage', voltage), ('nom_temperature', temperature)):
        value = attribute(text, key)
        if value is None or abs(float(value) - wanted) > 1e-6:
            failures.append(f'{path}: {key} is {value}, corner {corner} needs {wanted:g}')
    insertion = {}
    for pin, body in groups(cells['katydidon'], 'pin'):
        if attribute(body, 'clock') == 'true':
            insertion[pin] = clock_insertion(body)
            if insertion[pin] is None:
                failures.append(f'{path}: clock pin {pin} has no max_clock_tree_path arc')
    if not insertion:
        failures.append(f'{path}: no clock pin')
    models.append((corner, path, insertion))

# CORNER ORDER
# Clock insertion falls from the slow corner to the fast one. Equal or rising values mean that a
# model carries the delays of another corner.
if len(models) < 2 and not failures:
    failures.append('fewer than two models to compare')
for (corner, _, before), (next_corner, path, after) in zip(models, models[1:]):
    for pin in sorted(set(before) & set(after)):
        if None in (before[pin], after[pin]):
            continue
        if after[pin] >= before[pin]:
            failures.append(f'{path}: {pin} insertion {after[pin]:.3f} ns at {next_corner}, '
                            f'not below {before[pin]:.3f} ns at {corner}')

for corner, path, insertion in models:
    print(f'{corner:18s} ' + '  '.join(f'{pin} {delay:.3f} ns' for pin, delay in sorted(insertion.items())
                                       if delay is not None))
for failure in failures:
    print(f'FAIL {failure}')
print('models: FAIL' if failures else 'models: PASS')
sys.exit(1 if failures else 0)
