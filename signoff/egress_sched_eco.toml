# =============================================================================
# egress_sched_eco.toml  Sign-off of the block on the changed tile
# =============================================================================

include = ["signoff/egress_sched.limits.toml", "signoff/egress_sched.power.toml"]
design = "designs/egress_sched_eco.json"

[files]
synth = "build/egress_sched/synth.v"
def   = "build/eco/egress_sched/final.def"
gds   = "build/eco/egress_sched/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/egress_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egress_sched.shift.sdc"]

# Changed tile, from its routed layout and its own sign-off run
[[macro]]
name   = "sched_tile"
lef    = "build/eco/sched_tile/sched_tile.lef"
gds    = "build/eco/sched_tile/final.gds"
lib    = { slow = "build/eco/sched_tile/sched_tile_final_slow.lib", typical = "build/eco/sched_tile/sched_tile_final_typical.lib", fast = "build/eco/sched_tile/sched_tile_final_fast.lib" }
report = "build/eco/signoff/sched_tile/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Reserved fields of the ring words (interface, section 3)
[[allow]]
what   = "unread_input"
names  = ["ring_in_data[16]", "ring_in_data[17]", "ring_in_data[18]", "ring_in_data[19]", "ring_in_data[20]", "ring_in_data[21]", "ring_in_data[22]", "ring_in_data[23]"]
reason = "bits 23:16 of a request word are reserved and ignored"

[[allow]]
what   = "constant_output"
names  = ["ring_out_data[16]", "ring_out_data[17]", "ring_out_data[18]", "ring_out_data[19]", "ring_out_data[20]", "ring_out_data[21]"]
reason = "bits 21:16 of a reply word are zero by definition"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets from outside the block, each through its own two-flop synchronizer"

# Ring handshake between ring_clk and clk (specification, section 6.5)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.request", "u_ring_master.acknowledge", "u_ring_master.core_ready"]
reason = "request, acknowledge and core-ready levels, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.held_write", "u_ring_master.held_hops", "u_ring_master.held_address", "u_ring_master.held_data"]
to     = ["u_ring_master.launch_write", "u_ring_master.launch_hops", "u_ring_master.launch_address", "u_ring_master.launch_data"]
reason = "request word held still from the request until the acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.acknowledge_data"]
to     = ["u_ring_master.reply_data"]
reason = "reply data held still from the acknowledge until the request falls, loaded on the synchronized acknowledge"

# Power: the workload and the bump feed points stand in egress_sched.power.toml

# Routed block of release 1.1, taken unchanged (specification, section 14)
[frozen]
start  = "build/egress_sched/final.def"
keep   = ["netlist", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the change lies inside the tile, and the block's own logic and layout stay those of release 1.1"

# Bounds on the change, derived in runs/012-eco-change.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
