#!/usr/bin/env python3
"""Rate errors of the locked bench on the 110 MHz grade, each held to the unit-rate factor 880/824."""
import argparse
import pathlib
import re
import sys

FACTOR = 880_000_000 / 824_000_000
TOLERANCE = 0.03   # the workload window's own allowance for a circuit's shortfall

# ERROR LINES OF THE RATE CHECKS
COUNT = re.compile(r"granted (\d+) cells in the window, ACR \w+ gives ([\d.]+)$")
GRANTS = re.compile(r"(\d+) grants in [\d.]+ us, ACR gives ([\d.]+)$")
INTERVAL = re.compile(r"mean interval ([\d.]+) ns, spacing ([\d.]+) ns \(rate \w+\)$")
SUMMARY = re.compile(r"^mixed rates: ([\d.]+) M cells/s granted against ([\d.]+) M cells/s of ACR")
TOTAL = "total granted rate short of the sum of ACRs"


def check_line(text):
    """None when the error is the factor, else what is wrong with it."""
    match = COUNT.search(text) or GRANTS.search(text)
    if match:
        granted, expected = int(match.group(1)), float(match.group(2))
        if abs(expected / (granted * FACTOR) - 1.0) > TOLERANCE + 1.0 / granted:
            return f"{granted} granted, {expected} expected: not the factor {FACTOR:.4f} within 3% and one cell"
        return None
    match = INTERVAL.search(text)
    if match:
        interval, spacing = float(match.group(1)), float(match.group(2))
        if abs(interval / spacing / FACTOR - 1.0) > TOLERANCE:
            return f"interval {interval} ns over spacing {spacing} ns is {interval / spacing:.4f}, not {FACTOR:.4f}"
        return None
    if text.endswith(TOTAL):
        return None
    return "unparsed error line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", type=pathlib.Path, help="the bench folder of a signoff run")
    parser.add_argument("runs", nargs="+", help="failing runs, such as test=workload")
    arguments = parser.parse_args()

    failures = []
    checked = 0
    for run in arguments.runs:
        log = arguments.bench / f"run.{run}.log"
        if not log.is_file():
            failures.append(f"{log}: missing")
            continue
        errors = 0
        for number, line in enumerate(log.read_text().splitlines(), 1):
            line = line.strip()
            summary = SUMMARY.match(line)
            if summary:
                granted, acr = float(summary.group(1)), float(summary.group(2))
                if abs(granted / acr - 1.0) > 0.01:
                    failures.append(f"{log}:{number}: {granted} M cells/s granted against {acr} of ACR")
            if not line.startswith("ERROR"):
                continue
            errors += 1
            problem = check_line(line)
            if problem:
                failures.append(f"{log}:{number}: {problem}: {line}")
        if errors == 0:
            failures.append(f"{log}: no error line, so the run does not fail on the rate")
        checked += errors
        print(f"{run}: {errors} error lines")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {checked} error lines in {len(arguments.runs)} runs, each the factor {FACTOR:.4f} and nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
