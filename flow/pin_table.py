#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Pin places of a released abstract, as layout commands
# =============================================================================

import re
import sys

abstract, release = sys.argv[1], sys.argv[2]
text = open(abstract).read()

pins = []
for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
    port = re.search(r"PORT\s+LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
    if not port:
        sys.exit(f"pin {name} has no port rectangle")
    layer = port.group(1)
    x0, y0, x1, y1 = (float(value) for value in port.group(2, 3, 4, 5))
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    pins.append((name, layer, x0, y0, x1, y1))

if not pins:
    sys.exit("no signal pin found")

print("# " + "=" * 77)
print("# pins.tcl    Pin places of release %s, generated" % release)
print("# " + "=" * 77)
print()
print("# Written by flow/pin_table.py from the LEF abstract of release %s" % release)
print("# (%d signal pins); do not edit by hand. Each row is the pin's name, its" % len(pins))
print("# layer and its rectangle in um.")
print()
print("set released_pins {")
for name, layer, x0, y0, x1, y1 in pins:
    print("    {%s} %s %.3f %.3f %.3f %.3f" % (name, layer, x0, y0, x1, y1))
print("}")
