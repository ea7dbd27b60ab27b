# Pahrump-warp, 115 MHz revision: a timing ECO on the routed 110 MHz database
include = ["signoff/pahrump_warp.limits.toml", "signoff/pahrump_warp_common.toml", "signoff/power_sources.toml"]
name = "pahrump_warp_115"
design = "designs/pahrump_warp_115.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow_115/6_final.odb"
gds = "build/flow_115/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "8.6957" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RTL, macros, pins, power grid and clock tree stay as in the 110 MHz database. The ECO may
# resize, buffer and move standard cells.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1"]
reason = "the 115 MHz revision is a timing ECO on the signed-off 110 MHz layout"

# At most 4% of the instances may be touched
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 4
