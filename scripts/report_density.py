#!/usr/bin/env python3
"""Layer densities and markers of a run of the kit's density deck, judged for the block."""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TopMetal2 belongs to the top level, which fills it over the whole chip.
TOP_LEVEL_RULES = re.compile(r"^TM2(Fil)?\.")

log_path, rdb_path = sys.argv[1], sys.argv[2]
densities = {}
finished = False
with open(log_path) as log:
    for line in log:
        match = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]", line)
        if match:
            densities[match.group(1)] = (float(match.group(2)), match.group(3))
        if "Total Area" in line:
            finished = True
missing = [layer for layer in LAYERS if layer not in densities]
if missing or not finished:
    sys.exit(f"report_density: no density of {', '.join(missing) or 'the total area'} in {log_path}")

markers = {}
for item in ET.parse(rdb_path).getroot().iter("item"):
    rule = item.find("category").text.strip("'")
    markers[rule] = markers.get(rule, 0) + 1

print(f"{'layer':<10} {'density':>8}  limits")
for layer in LAYERS:
    value, limits = densities[layer]
    print(f"{layer:<10} {value:>7.2f}%  {limits}")
print()
print(f"{'rule':<10} {'markers':>8}")
for rule in sorted(markers):
    owner = "top level" if TOP_LEVEL_RULES.match(rule) else "block"
    print(f"{rule:<10} {markers[rule]:>8}  {owner}")
if not markers:
    print("no markers")
print()

misses = sorted(rule for rule in markers if not TOP_LEVEL_RULES.match(rule))
if misses:
    print(f"DENSITY FAIL {sum(markers[rule] for rule in misses)} markers on the block's layers: {' '.join(misses)}")
    sys.exit(1)
print("DENSITY PASS every layer of the block within the kit's limits, globally and in every window"
      " (TopMetal2 is the top level's)")
