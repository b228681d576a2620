#!/usr/bin/env python3
# deliberate test bug: writes a copy of a final netlist with one scan flop damaged, as a bad
# input for scripts/scan_shift.py. 'cut' ties the flop's SI low, so the traced chain breaks.
# 'hold' ties its SE low, so the chain traces whole but loses the pattern in simulation.
import re
import sys

mode, source, target = sys.argv[1:4]
pin = {"cut": "SI", "hold": "SE"}[mode]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"\bSDFH\w+\s+\S+\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"no scan flop in {source}")
flop = flops[len(flops) // 2]
body = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", flop.group(0), count=1)
if body == flop.group(0):
    sys.exit(f"no {pin} pin on {flop.group(0)[:60]}")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + body + text[flop.end():])
print(f"{mode}: {pin} of {flop.group(0).split()[1]} tied low in {target}")
