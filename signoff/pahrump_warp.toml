# Pahrump-warp, 110 MHz revision
include = ["signoff/pahrump_warp.limits.toml", "signoff/pahrump_warp_common.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
