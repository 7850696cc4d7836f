# =============================================================================
# sched_tile.func.sdc  Functional mode constraints of the tile
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
# The speed grade's period in ps, from the build or the sign-off configuration
set core_period $::env(CORE_PERIOD)

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable is low in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top's register, wire and skew take 500 ps of the cycle, which leaves
# 244 ps (1.3 GHz) or 308 ps (1.2 GHz) inside the tile for a path between a
# pin and a register, after the setup uncertainty.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set port_budget 500

set_input_delay  {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
