include = ["signoff/evaporite-b1.limits.toml", "signoff/evaporite.common.toml", "signoff/evaporite.bumps.toml"]
design = "build/c0/b1/design.json"
name = "evaporite-c0"

# C0 is B1's RTL, resynthesized with A0's settings and laid out from the floorplan
[files]
synth = "build/c0/b1/synth/evaporite.v"
def = "build/c0/layout/6_final.def"
gds = "build/c0/layout/6_final.gds"

# modes
# The constraints are A0's, with B0's hold uncertainty and transition limit in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176", HOLD_UNCERTAINTY_PS = "10", MAX_TRANSITION_PS = "110" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1176", HOLD_UNCERTAINTY_PS = "10", MAX_TRANSITION_PS = "110" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their ports are stitched by the layout flow after global placement"
