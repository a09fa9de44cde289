#!/usr/bin/env python3
"""Holds a bench log to the specification's buffer-to-pin latency of 8 cycles."""

import argparse
import re
import sys

LIMIT_CYCLES = 8
FIGURE_LINE = re.compile(r"^FIGURE\s+(buffer_to_pin_\w+)\s+(\S+)\s*$")


def read_figures(path):
    figures = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = FIGURE_LINE.match(line.strip())
            if not match:
                continue
            name, value = match.groups()
            if name in figures:
                raise ValueError(f"{name} printed twice")
            if not re.fullmatch(r"\d+", value):
                raise ValueError(f"{name} is not a whole number: {value!r}")
            figures[name] = int(value)
    return figures


def check(path):
    try:
        figures = read_figures(path)
    except (OSError, ValueError) as error:
        return f"cannot read the figures: {error}"

    for name in ("buffer_to_pin_max_cycles", "buffer_to_pin_commands"):
        if name not in figures:
            return f"no FIGURE {name} line"

    commands = figures["buffer_to_pin_commands"]
    cycles = figures["buffer_to_pin_max_cycles"]
    if commands == 0:
        return "measured on no command"
    if cycles > LIMIT_CYCLES:
        return f"{cycles} cycles from buffer to pins, above {LIMIT_CYCLES}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="bench logs of make sim or make bench-latency")
    args = parser.parse_args()

    failed = False
    for path in args.logs:
        problem = check(path)
        if problem:
            failed = True
            print(f"FAIL  {path}: {problem}")
        else:
            figures = read_figures(path)
            print(f"pass  {path}: {figures['buffer_to_pin_max_cycles']} cycles at most, "
                  f"{figures['buffer_to_pin_commands']} commands")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
