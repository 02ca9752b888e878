patience = 3                   # about twice the cells that the default time-outs are set for

# POWER
# The workload with +line_rate keeps both PON clocks at 6.43 ns from start to end, and its window
# holds every port busy at line rate.
[power]
workload = "test=workload +line_rate"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Capture is timed in shift, so the functional ports carry the test budget there.
[[timing.port]]
name = ["ing_*", "rsp_*", "pon*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for mux-D scan flops and stitches 16 chains, whose ends reach scan_out through an AND with test_mode"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches hold each chain hop between clock trees for half a scan_clk cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wptr_gray", "*.rptr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.mis_gray"]
reason = "Gray-coded misalignment count, one bit changing per step, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["*.flush_req", "*.ack"]
reason = "four-phase restart handshake of two levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["*.core_stages", "*.pon_a_stages", "*.pon_b_stages", "*u_core_in_pon_*.q"]
reason = "reset status, a level held for at least 16 cycles of every clock, into the domains that share a FIFO"

[[crossing]]
scheme = "qualified"
from = ["*.g_word*.stored"]
reason = "FIFO words, read only at read pointers that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pon_a_n", "rst_pon_b_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pon_a_n", "rst_pon_b_n"]
modes = ["shift"]
reason = "in shift the resets are held inactive by the tester, and the synchronizers shift as ordinary chain flops"

# COVERAGE
[[coverage.exclude]]
module = "dqe_lane_prefetch"
text = ["default: begin"]
reason = "the fetch sequence has seven states in a 3-bit code, and no input leads to the eighth"

[[coverage.exclude]]
module = "dqe_lane"
text = ["if (got_a[c] || a_arrive) begin"]
reason = "queue-state read data arrives exactly three cycles after its grant, and slot cycle 3 comes three or more cycles after the grant, so the slot never waits there"

[[coverage.exclude]]
module = "dqe_ingress"
text = ["if (seg_grant) begin"]
reason = "the segment free is requested only with the descriptor-write queue empty and no segment walking, and nothing is pushed while ingress waits, so the link grants it in the first cycle"

[[coverage.exclude]]
module = "dqe_link"
text = ["seg_state <= (seg_first == seg_last) ? SEG_FREE : SEG_READ;"]
reason = "ingress frees a segment only for an over-long packet, whose 64 cells are distinct, so the first cell is never the last"
