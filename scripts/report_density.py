#!/usr/bin/env python3
"""Layer densities and marker counts of a run of the kit's density deck."""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

log_path, rdb_path = sys.argv[1], sys.argv[2]
densities = {}
with open(log_path) as log:
    for line in log:
        match = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]", line)
        if match:
            densities[match.group(1)] = (float(match.group(2)), match.group(3))
missing = [layer for layer in LAYERS if layer not in densities]
if missing:
    sys.exit(f"report_density: no density of {', '.join(missing)} in {log_path}")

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
    print(f"{rule:<10} {markers[rule]:>8}")
if not markers:
    print("no markers")
