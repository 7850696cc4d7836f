# =============================================================================
# sched_tile.toml  Sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/sched_tile.limits.toml"
design = "designs/sched_tile.json"

[files]
synth = "build/sched_tile/synth.v"
def   = "build/sched_tile/final.def"
gds   = "build/sched_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sched_tile.func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/sched_tile.shift.sdc"]
vars = { CORE_PERIOD = "833" }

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

# Clock gate enables and edges, checked inside the tile (specification, section 5.4)
[[extra_bench]]
top      = "sched_tile_clock_tb"
files    = ["model/sched_model_pkg.sv", "tb/sched_tile_tb.sv", "tb/tile_clock_check.sv", "tb/sched_tile_clock_tb.sv"]
plusargs = ["+test=idle_gaps,reset,random +seed=1"]
