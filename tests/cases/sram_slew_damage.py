#!/usr/bin/env python3
# =============================================================================
# sram_slew_damage.py    A parasitics file with one SRAM input's net loaded
# =============================================================================

# Copies a SPEF file and multiplies every capacitance of the net that
# drives one SRAM input by a factor, so that the slew check must fail on
# that pin: sram_slew_damage.py IN OUT INSTANCE PIN FACTOR

import re
import sys

source, target, instance, pin, factor = sys.argv[1:6]
factor = float(factor)
text = open(source).read().split("\n")

# The instance's index in the name map, with the file's escaped brackets
escaped = re.sub(r"([\[\].])", r"\\\1", instance)
index = None
for line in text:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match and match.group(2) in (instance, escaped):
        index = match.group(1)
if index is None:
    sys.exit(f"{instance} is not in the name map of {source}")

# The net whose connections hold the pin, and its capacitances
node = f"{index}:{pin}"
start = None
for number, line in enumerate(text):
    if line.startswith("*D_NET"):
        start = number
    elif start is not None and line.startswith("*I ") and line.split()[1] == node:
        break
else:
    sys.exit(f"no net in {source} connects {node}")

scaled = 0
in_caps = False
for number in range(start, len(text)):
    line = text[number]
    fields = line.split()
    if number == start:
        text[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}"
    elif line.startswith("*CAP"):
        in_caps = True
    elif line.startswith("*RES") or line.startswith("*END"):
        if line.startswith("*END"):
            break
        in_caps = False
    elif in_caps and len(fields) in (3, 4):
        fields[-1] = f"{float(fields[-1]) * factor:g}"
        text[number] = " ".join(fields)
        scaled += 1
if not scaled:
    sys.exit(f"the net of {node} has no capacitance to scale")

open(target, "w").write("\n".join(text))
print(f"net {text[start].split()[1]} at {instance}/{pin}: {scaled} capacitances times {factor:g}")
