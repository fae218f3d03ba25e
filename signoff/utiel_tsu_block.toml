# the macros, scan and crossings that every configuration shares
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the 16 chains after synthesis, so the synthesized netlist has scan_out tied low and scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset is an asynchronous pin, taken through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage"]
reason = "the ring reset is an asynchronous pin, taken through its own two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.cfg_ack", "u_core_link.clear_ack", "u_core_link.snap_ack", "u_ring.u_regs.cfg_req", "u_ring.u_regs.clear_req", "u_ring.u_regs.snap_req", "u_core_link.core_reset"]
reason = "request and acknowledge of the four-phase handshakes, and the core's registered reset that the ring watches, each a single registered bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.cfg_data"]
reason = "the ring's holding register stays still from request to acknowledge, and the core loads its copy only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_ring.u_regs.snapshot"]
reason = "the core holds its counter snapshot from request to acknowledge, and the ring loads it only after the synchronized acknowledge"
