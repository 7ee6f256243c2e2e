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

# The ECO keeps B0's macros, clock tree, pins, pin order, outline and the place of every cell it keeps. The
# cells below are B0's logic that the patch takes out, as make b1-patch lists them
# (build/b1/patch/removed_instances.txt); every other B0 cell must stay where it is.
[frozen]
start = "build/b0/6_b0.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B1 is a functional ECO on B0's routed database; scan order and macros are held by make b1-frozen"
except = [
  "rebuffer1108", "rebuffer23562", "rebuffer38211", "rebuffer38212",
  "rebuffer38275", "rebuffer38276", "rebuffer6916", "rebuffer6917",
  "u_csr._2466_", "u_csr._2467_", "u_csr._3402_", "u_csr._3733_",
  "u_csr._3734_", "u_csr.u_first_elapsed._123_", "u_csr.u_first_elapsed._124_", "u_csr.u_first_elapsed._126_",
  "u_csr.u_first_elapsed._143_", "u_csr.u_first_elapsed._144_", "u_csr.u_first_elapsed._150_", "u_csr.u_first_elapsed._151_",
  "u_csr.u_first_elapsed._153_", "u_csr.u_first_elapsed._160_", "u_csr.u_first_elapsed._161_", "u_csr.u_first_elapsed._167_",
  "u_csr.u_first_elapsed._168_", "u_csr.u_first_elapsed._177_", "u_ring._1167_", "u_ring._1168_",
  "u_ring._1169_", "u_ring._1170_", "u_ring._1171_", "u_ring._1172_",
  "u_ring._1175_", "u_ring._1176_", "u_ring._1177_", "u_ring._1178_",
  "u_ring._1179_", "u_ring._1180_", "u_ring._1181_",
]

# ECO budget: the change with the spare gates and their tie cells at most 1,000 cells, and at most 0.1% of
# B0's 97,022 placed cells moved. make b1-eco-count holds the change alone, without the spares, to 300.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 1000

[[goal]]
figure = "cells_moved"
max = 97
