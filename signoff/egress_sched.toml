# =============================================================================
# egress_sched.toml  Sign-off configuration of the top level
# =============================================================================

include = ["signoff/egress_sched.limits.toml", "signoff/egress_sched.power.toml"]
design = "designs/egress_sched.json"

[files]
synth = "build/egress_sched/synth.v"
def   = "build/egress_sched/final.def"
gds   = "build/egress_sched/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/egress_sched.func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/egress_sched.shift.sdc"]
vars = { CORE_PERIOD = "833" }

# Hardened tile, from its routed layout
[[macro]]
name = "sched_tile"
lef  = "build/sched_tile/sched_tile.lef"
gds  = "build/sched_tile/final.gds"
lib  = { slow = "build/sched_tile/sched_tile_final_slow.lib", typical = "build/sched_tile/sched_tile_final_typical.lib", fast = "build/sched_tile/sched_tile_final_fast.lib" }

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

# Clock gate enables and edges, checked inside every tile (specification, section 5.4)
[[extra_bench]]
top      = "egress_sched_clock_tb"
files    = ["model/sched_model_pkg.sv", "model/egress_model_pkg.sv", "tb/egress_sched_tb.sv", "tb/tile_clock_check.sv", "tb/egress_sched_clock_tb.sv"]
plusargs = ["+test=idle_gaps,long_wait"]

# Every tile's ring registers read over the block's ports after a core reset
# and after counted traffic (doc/interface.rst, section 4)
[[extra_bench]]
top      = "egress_sched_counts_tb"
files    = ["tests/bench/egress_sched_counts_tb.sv"]
plusargs = ["+period_ns=0.833"]

# Ring port replies with a word in every ring cycle and across core resets
# (doc/interface.rst, section 3.2). The power-up bench forces registers by
# hierarchical reference, which the mutant runs cannot build, so make
# bench-power-up runs it instead.
[[extra_bench]]
top      = "egress_sched_ring_tb"
files    = ["tests/bench/egress_sched_ring_tb.sv"]
plusargs = ["+test=stream +period_ns=0.833", "+test=stream_one +period_ns=0.833", "+test=stream_reset +period_ns=0.833"]
