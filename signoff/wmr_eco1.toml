# Malindi-WMR release 1.1: window invert as an ECO on the release 1.0 top
include = ["signoff/wmr.limits.toml", "signoff/wmr.power.toml"]
design = "designs/wmr_eco1.json"

[vars]
tile_views = "build/wmr_tile/views"

[files]
synth = "build/wmr_eco1/synth.v"
def = "build/wmr_eco1/final.def"
gds = "build/wmr_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["flow/wmr/wmr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wmr/wmr.shift.sdc"]
