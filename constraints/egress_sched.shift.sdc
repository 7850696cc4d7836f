# =============================================================================
# egress_sched.shift.sdc  Scan shift mode constraints of the block
# =============================================================================

# -----------------------------------------------------------------------------
# Scan clocks
# -----------------------------------------------------------------------------
set shift_period 10000

create_clock -name scan_clk      -period $shift_period [get_ports clk]
create_clock -name scan_ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# scan_clk interfaces
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival scan_clk]
set shift_budget [expr {0.4 * $shift_period}]
set scan_last    [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan    [list "scan_in\[$scan_last\]" "scan_out\[$scan_last\]"]

# Ports of a collection other than the ring_clk chain's two
proc without_ring_scan {ports ring_scan} {
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ni $ring_scan} {
      lappend kept $port
    }
  }
  return $kept
}

set clk_inputs   [without_ring_scan [get_ports -filter "direction == input"  {ts_now* enq_* deq_* scan_*}] $ring_scan]
set clk_outputs  [without_ring_scan [get_ports -filter "direction == output" {enq_* deq_* scan_*}] $ring_scan]

# Scan chains, links and time stamp
set_input_delay  {*}$outside -max $shift_budget $clk_inputs
set_input_delay  {*}$outside -min 0             $clk_inputs
set_output_delay {*}$outside -max $shift_budget $clk_outputs
set_output_delay {*}$outside -min 0             $clk_outputs

# -----------------------------------------------------------------------------
# scan_ring_clk interface
# -----------------------------------------------------------------------------
set outside [at_mean_arrival scan_ring_clk]

# Ring port
set_input_delay  {*}$outside -max $shift_budget [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0             [get_ports ring_in_*]
set_output_delay {*}$outside -max $shift_budget [get_ports ring_out_*]
set_output_delay {*}$outside -min 0             [get_ports ring_out_*]

# Scan ports of the ring_clk chain, the last one
set_input_delay  {*}$outside -max $shift_budget [get_ports "scan_in\[$scan_last\]"]
set_input_delay  {*}$outside -min 0             [get_ports "scan_in\[$scan_last\]"]
set_output_delay {*}$outside -max $shift_budget [get_ports "scan_out\[$scan_last\]"]
set_output_delay {*}$outside -min 0             [get_ports "scan_out\[$scan_last\]"]

# -----------------------------------------------------------------------------
# Crossing between scan_ring_clk and scan_clk
# -----------------------------------------------------------------------------
# No chain crosses between the two scan clocks, and the tester need not align
# them. The functional crossing paths stay in the netlist, so each keeps the
# bound of functional mode (one core period) and loses its hold check.
set crossing_bound $::env(CORE_PERIOD)

set request_level    [get_cells {u_ring_master.request$*}]
set request_word     [get_cells u_ring_master.held_*]
set request_sync     [get_cells u_ring_master.u_request_sync.capture*]
set acknowledge      [get_cells {u_ring_master.acknowledge$*}]
set acknowledge_data [get_cells u_ring_master.acknowledge_data*]
set acknowledge_sync [get_cells u_ring_master.u_acknowledge_sync.capture*]
set core_ready       [get_cells {u_ring_master.core_ready$*}]
set core_ready_sync  [get_cells u_ring_master.u_core_ready_sync.capture*]

# Request level into the core's synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $request_level -to $request_sync
# Request level, no hold relation across the crossing
set_false_path -hold -from $request_level -to $request_sync

# Request word, held from the request until the acknowledge, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $request_word -to [get_clocks scan_clk]
# Request word, no hold relation across the crossing
set_false_path -hold -from $request_word -to [get_clocks scan_clk]

# Acknowledge level into the ring side's synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Acknowledge level, no hold relation across the crossing
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Acknowledge data, held from the acknowledge until the request falls, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_data -to [get_clocks scan_ring_clk]
# Acknowledge data, no hold relation across the crossing
set_false_path -hold -from $acknowledge_data -to [get_clocks scan_ring_clk]

# Core-ready level into the ring side's synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $core_ready -to $core_ready_sync
# Core-ready level, no hold relation across the crossing
set_false_path -hold -from $core_ready -to $core_ready_sync

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ring_rst_n reach only the first stage of their synchronizers.
# They keep the bound of functional mode and have no hold check.

# Each reset is taken as launched by its own domain's clock, so that the bound
# below has a start point and the synchronizer's input is not left untimed.
set_input_delay 0 -clock scan_clk      [get_ports rst_n]
set_input_delay 0 -clock scan_ring_clk [get_ports ring_rst_n]

set core_reset_sync [get_cells u_core_reset_sync.u_sync.capture*]
set ring_reset_sync [get_cells u_ring_reset_sync.u_sync.capture*]

# Core reset into its synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# Core reset, no hold relation to scan_clk
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# Ring reset into its synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# Ring reset, no hold relation to scan_ring_clk
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync
