# Evaporite-ARE B1 stepping sign-off limits: the specification's limits with B0's electrical targets

kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 51,000
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged at the slow corner, with the macros' stated power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

[timing]
# B0's electrical targets from the aging data: 110 ps transition, 10 ps hold uncertainty
max_slew_ns = 0.110

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# record and reference streams
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# coded output stream
[[timing.port]]
name = "cod_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# control ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload throughput, from the bench's workload run
[[goal]]
figure = "bench_bins_per_cycle"
min = 7.5

# first bin of a record after its acceptance, without contention
[[goal]]
figure = "bench_first_bin_cycles"
max = 7

# A0's outline, which the ECO keeps: 238.788 x 151.200 um die
[[goal]]
figure = "die_area_um2"
min = 36100
max = 36110
