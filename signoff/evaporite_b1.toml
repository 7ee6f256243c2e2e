include = ["signoff/evaporite-b1.limits.toml", "signoff/evaporite.common.toml", "signoff/evaporite.bumps.toml"]
design = "build/b1/design.json"
name = "evaporite-b1"

# B1 is proved against the patched RTL, resynthesized with A0's settings
[files]
synth = "build/b1/synth/evaporite.v"
def = "build/b1/6_b1.def"
gds = "build/b1/6_b1.gds"

# modes
# B1 keeps B0's constraints: 10 ps of hold uncertainty and a 110 ps transition limit.
[[mode]]
name = "func"
sdc = ["build/b0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains come from B0's database; the resynthesized netlist and the RTL have none"
