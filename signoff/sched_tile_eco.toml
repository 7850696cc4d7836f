# =============================================================================
# sched_tile_eco.toml  Sign-off of the tile with ERRORS
# =============================================================================

include = "signoff/sched_tile.limits.toml"
design = "designs/sched_tile_eco.json"

[files]
synth = "build/eco/sched_tile/synth.v"
def   = "build/eco/sched_tile/final.def"
gds   = "build/eco/sched_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sched_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_tile.shift.sdc"]

# Tile port budgets, from the top's wire budget (specification section 9.2)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Power
[power]
workload = "test=workload"

# Routed tile of release 1.1 (specification, section 14)
[frozen]
start  = "build/sched_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_node.credit_overflow*", "_32405_", "_32406_", "_32407_", "_32408_"]
reason = "the patch adds the flop credit_overflow on a clock leaf, and the old read multiplexer gates of ring_out_data[0] drive nothing once its new cone is in"

# Bounds on the change, derived in runs/012-eco-change.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 55

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 97
