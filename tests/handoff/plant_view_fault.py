#!/usr/bin/env python3
# ============================================================================
# plant_view_fault.py
# Copy of a Liberty view with one check moved
# ============================================================================
"""usage: plant_view_fault.py --pin NAME --check setup|hold --shift NS VIEW OUT

Writes VIEW to OUT with every value of the pin's setup_rising or
hold_rising constraint tables moved by NS. Exits 2 when the pin or its
check is not in the view."""

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def shift_values(match, shift):
    numbers = re.sub(r"-?\d+(\.\d*)?([eE]-?\d+)?",
                     lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--shift", type=float, required=True)
    parser.add_argument("view")
    parser.add_argument("out")
    options = parser.parse_args()

    with open(options.view) as stream:
        text = stream.read()

    pin = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(options.pin), text)
    if pin is None:
        print(f"plant_view_fault: no pin {options.pin} in {options.view}")
        return 2
    pin_end = group_end(text, pin.end() - 1)

    timing_type = f"timing_type : {options.check}_rising;"
    changed = 0
    position = pin.end()
    while True:
        timing = re.compile(r"timing\(\)\s*\{").search(text, position, pin_end)
        if timing is None:
            break
        end = group_end(text, timing.end() - 1)
        group = text[timing.start():end + 1]
        if timing_type in group:
            group, count = re.subn(r"((?:rise|fall)_constraint\([^)]*\)\s*\{\s*values\()([^)]*)(\))",
                                   lambda match: shift_values(match, options.shift), group)
            changed += count
            text = text[:timing.start()] + group + text[end + 1:]
            pin_end += len(group) - (end + 1 - timing.start())
            end = timing.start() + len(group) - 1
        position = end + 1

    if changed == 0:
        print(f"plant_view_fault: pin {options.pin} has no {options.check} table in {options.view}")
        return 2
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"plant_view_fault: {changed} {options.check} tables of {options.pin} moved by {options.shift:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
