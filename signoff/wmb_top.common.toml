# Top sign-off settings shared by the routed top and its boundary ECO

[[mode]]
name = "func"
sdc = ["constraints/wmb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "wmb_port"
lef = "build/wmb_port/wmb_port.lef"
gds = "build/wmb_port/8_final.gds"
lib = { slow = "build/wmb_port/wmb_port_SS.lib", typical = "build/wmb_port/wmb_port_TT.lib", fast = "build/wmb_port/wmb_port_FF.lib" }

# Crossings
# Each port checks its own crossings in its own configuration, so these cover the top's own logic.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "ch*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n", "u_port*.ch_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the port partitions, each taken into its own clock by the port's two-flop reset synchronizer, which the port's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own clock by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request*", "u_ring_node.access_done*", "u_core_reset_sync.stage_second*"]
reason = "ring access request and completion flags, and the top's core reset seen by the ring node, each a single level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*", "u_ring_node.core_read_data*"]
reason = "ring access fields and read data, held stable from before their flag is raised until it has crossed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into chains in layout, so the RTL leaves the top's four chains open and ties their outputs low"

# Bump list
[[rebuilt]]
committed = "signoff/wmb_top.power.toml"
built = "build/wmb_top/power_sources.toml"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["h2d_req_opcode*"]
reason = "the top answers every snoop alike, so the snoop opcode is not read"
