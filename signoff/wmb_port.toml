include = "signoff/wmb_port.limits.toml"
design = "designs/wmb_port.json"

# Port budgets
# The top's budgets carried to the port's pins, with the spine's wire between them, as the
# functional constraints derive them.
[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
against = "pin"

[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.738]
output_ns = [0.0, 0.738]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.15]
output_ns = [0.0, 5.15]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wmb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmb_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own clock by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_stop_request*", "u_fifo.read_in_reset*"]
reason = "core side of the FIFO reset handshake, single flags into ch_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_in_reset*"]
reason = "channel side of the FIFO reset handshake, a single flag into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "FIFO pointers in Gray code, so one bit changes per step, including the wrap of a depth that is no power of two"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, written before the write pointer that covers them crosses and read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request*", "u_ring_node.access_done*", "u_fifo.logic_reset*"]
reason = "ring access request and completion flags, and the port's logic reset seen by the ring node, each a single level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*", "u_ring_node.core_read_data*"]
reason = "ring access fields and read data, held stable from before their flag is raised until it has crossed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into four chains in layout, so the RTL leaves scan_in unread and scan_out low"

# Generated views
[[rebuilt]]
committed = "views/wmb_port/*.csv"
built = "build/handoff/wmb_port/*.csv"

[[rebuilt]]
committed = "views/wmb_port/wmb_port.lef"
built = "build/handoff/wmb_port/wmb_port.lef"

[files]
synth = "build/wmb_port/synth.v"
def = "build/wmb_port/8_final.def"
gds = "build/wmb_port/8_final.gds"
