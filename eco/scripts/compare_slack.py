#!/usr/bin/env python3
"""Endpoints whose slack the ECO made worse than the release's by more than a margin."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--release", nargs="+", required=True)
parser.add_argument("--eco", nargs="+", required=True)
parser.add_argument("--margin", type=float, default=0.020)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def read(paths):
    slack = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"FAIL {path}:{number}: unparsed line {line.strip()!r}")
                slack[tuple(fields[:4])] = float(fields[4])
    if not slack:
        sys.exit(f"FAIL no endpoint in {' '.join(paths)}")
    return slack


release = read(arguments.release)
eco = read(arguments.eco)
lines = []
groups = sorted({key[:3] for key in eco})
lines.append(f"{'mode':6} {'corner':6} {'check':6} {'release WNS':>12} {'ECO WNS':>9} {'endpoints':>10} {'new':>5} "
             f"{'worse':>6} {'worst of those':>15}")
worse = []
for group in groups:
    before = {key: value for key, value in release.items() if key[:3] == group}
    after = {key: value for key, value in eco.items() if key[:3] == group}
    if not before:
        sys.exit(f"FAIL the release has no endpoint in {' '.join(group)}")
    new = [key for key in after if key not in before]
    group_worse = [(key, before[key], after[key]) for key in after
                   if key in before and after[key] < before[key] - arguments.margin]
    worse.extend(group_worse)
    floor = f"{min(entry[2] for entry in group_worse):15.3f}" if group_worse else f"{'-':>15}"
    lines.append(f"{group[0]:6} {group[1]:6} {group[2]:6} {min(before.values()):12.3f} {min(after.values()):9.3f} "
                 f"{len(after):10d} {len(new):5d} {len(group_worse):6d} {floor}")
lines.append("")
lines.append(f"'worse': endpoints whose slack fell by more than {arguments.margin:.3f} ns; "
             "'worst of those': their lowest slack after the ECO (ns)")
lines.append("")
lines.append(f"endpoints worse than the release's by more than {arguments.margin:.3f} ns, by unit, pin and check:")
kinds = {}
for key, _, _ in worse:
    kind = (".".join(key[3].split(".")[:2]), key[3].rsplit("/", 1)[-1], key[2])
    kinds[kind] = kinds.get(kind, 0) + 1
for kind, count in sorted(kinds.items(), key=lambda entry: -entry[1]):
    lines.append(f"  {kind[0]:24} {kind[1]:8} {kind[2]:6} {count:5d}")
lines.append("")
lines.append("largest falls:")
for key, before, after in sorted(worse, key=lambda entry: entry[2] - entry[1])[:60]:
    lines.append(f"  {' '.join(key)}: {before:.3f} -> {after:.3f} ns")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(groups) + 3]))
