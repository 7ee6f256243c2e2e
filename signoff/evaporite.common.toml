# Implementation settings that every level shares: memories, ports and crossings

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ports beyond the data interfaces: scan ports get the core budget in func and the tester's in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# rec_tkeep is not interpreted: every beat of a record is full by the record format
[[allow]]
what = "unread_input"
names = ["rec_tkeep*"]
reason = "the record format fixes which bytes of a beat are used, so the interface does not interpret rec_tkeep"

# clock-domain crossings, all between clk and ring_clk or from the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_first"]
reason = "the core reset pin, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_first"]
reason = "the ring reset pin, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.shadow_request", "u_csr.write_ack", "u_ring.shadow_ack", "u_ring.write_request", "u_csr.core_in_reset"]
reason = "request and acknowledge levels of the two handshakes, and the core's reset state, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_csr.shadow_data", "u_csr.shadow_address"]
to = ["u_ring.shadow", "u_ring.capture_address"]
reason = "shadow refresh word, held still while the refresh request is high and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_address", "u_ring.write_data"]
to = ["u_csr.write_target", "u_csr.lane_enable", "u_csr.scratch", "u_csr.write_clear"]
reason = "register write, held still while the write request is high and taken after the synchronized request"

# a second bench of the same top: statistics after a core reset that meets a count
[[extra_bench]]
top = "statistics_reset_tb"
files = ["tb/reset_monitor.sv", "tb/ring_master.sv", "tests/statistics_reset_tb.sv"]
plusargs = []
