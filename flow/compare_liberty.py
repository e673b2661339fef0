#!/usr/bin/env python3
"""Compare two timing views of the block arc by arc.

Usage: compare_liberty.py OLD.lib NEW.lib

Each arc is keyed by its pin, related pin, timing type and table kind
(cell_rise, cell_fall, rise_constraint, fall_constraint) and stands for
the largest entry of its table. The script prints the arc counts, the
mean change, the five largest changes each way and how many arcs moved by
more than 0.1 and 0.02 ns. It fails when either view has no arc or when
the two views do not hold the same arcs.
"""
import re
import statistics
import sys

KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def block(text, start):
    """The text from start to the brace that closes the one before it."""
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise SystemExit("unbalanced braces")
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    return text[start:index]


def parse(path):
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, pin_match.end())
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = block(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)', arc)
            for table in KINDS:
                found = re.search(table + r"\s*\([^)]*\)\s*\{(.*?)\}", arc, re.S)
                if not found:
                    continue
                values = re.search(r"values\s*\((.*?)\)", found.group(1), re.S)
                numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
                key = (pin_match.group(1), related.group(1) if related else "-",
                       kind.group(1) if kind else "combinational", table)
                arcs[key] = max(numbers)
    if not arcs:
        raise SystemExit(f"no arc read from {path}")
    return arcs


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    print(f"ARCS old {len(old)} new {len(new)} common {len(set(old) & set(new))}")
    if set(old) != set(new):
        print("FAIL the views hold different arcs")
        sys.exit(1)
    changes = sorted((new[key] - old[key], key) for key in old)
    print(f"MEAN CHANGE {statistics.mean(c for c, _ in changes):+.3f} ns")
    for change, key in changes[:5] + changes[-5:]:
        print(f"{change:+.3f} ns  {old[key]:.3f} -> {new[key]:.3f}  {' '.join(key)}")
    print(f"OVER 0.1 ns {sum(abs(c) > 0.1 for c, _ in changes)}, "
          f"OVER 0.02 ns {sum(abs(c) > 0.02 for c, _ in changes)} of {len(changes)}")


main()
