# =============================================================================
# sched_tile.shift.sdc  Scan shift mode constraints of the tile
# =============================================================================

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------
set shift_period 10000

create_clock -name scan_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Scan enable is high while shifting, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival scan_clk]
set shift_budget [expr {0.4 * $shift_period}]

set_input_delay  {*}$outside -max $shift_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0             [all_inputs -no_clocks]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0             [all_outputs]
