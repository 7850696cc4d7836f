# =============================================================================
# egress_sched.func.sdc  Functional mode constraints of the block
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The speed grade's period in ps, from the build or the sign-off configuration
set core_period $::env(CORE_PERIOD)
set ring_period 5000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# Scan enable is low in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Enqueue links, west edge
set_input_delay  {*}$outside -max 375 [get_ports -filter "direction == input" enq_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" enq_*]
set_output_delay {*}$outside -max 375 [get_ports -filter "direction == output" enq_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" enq_*]

# Dequeue links, east edge
set_input_delay  {*}$outside -max 420 [get_ports -filter "direction == input" deq_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" deq_*]
set_output_delay {*}$outside -max 420 [get_ports -filter "direction == output" deq_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" deq_*]

# Time stamp, southwest corner
set_input_delay  {*}$outside -max 330 [get_ports ts_now*]
set_input_delay  {*}$outside -min 0   [get_ports ts_now*]

# Scan ports, static while the block runs. The last chain holds the ring_clk
# registers, so its two ports are timed against ring_clk below.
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

set scan_inputs  [without_ring_scan [get_ports -filter "direction == input" scan_*] $ring_scan]
set scan_outputs [without_ring_scan [get_ports -filter "direction == output" scan_*] $ring_scan]
set scan_budget  [expr {0.4 * $core_period}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# -----------------------------------------------------------------------------
# ring_clk interface
# -----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

# Ring port, west edge
set_input_delay  {*}$outside -max 2500 [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0    [get_ports ring_out_*]

# Scan ports of the ring_clk chain, static while the block runs
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay  {*}$outside -max $ring_scan_budget [get_ports "scan_in\[$scan_last\]"]
set_input_delay  {*}$outside -min 0                 [get_ports "scan_in\[$scan_last\]"]
set_output_delay {*}$outside -max $ring_scan_budget [get_ports "scan_out\[$scan_last\]"]
set_output_delay {*}$outside -min 0                 [get_ports "scan_out\[$scan_last\]"]

# -----------------------------------------------------------------------------
# Crossing between ring_clk and clk
# -----------------------------------------------------------------------------
# The two clocks are asynchronous. Each path below either ends in a two-flop
# synchronizer or samples a word that the handshake holds still while it is
# read, so its setup and hold against the other clock mean nothing. Its data
# delay is bounded to one core period instead, and its hold check is dropped.
set crossing_bound $core_period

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
set_max_delay $crossing_bound -ignore_clock_latency -from $request_word -to [get_clocks clk]
# Request word, no hold relation across the crossing
set_false_path -hold -from $request_word -to [get_clocks clk]

# Acknowledge level into the ring side's synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Acknowledge level, no hold relation across the crossing
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Acknowledge data, held from the acknowledge until the request falls, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_data -to [get_clocks ring_clk]
# Acknowledge data, no hold relation across the crossing
set_false_path -hold -from $acknowledge_data -to [get_clocks ring_clk]

# Core-ready level into the ring side's synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $core_ready -to $core_ready_sync
# Core-ready level, no hold relation across the crossing
set_false_path -hold -from $core_ready -to $core_ready_sync

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ring_rst_n may change at any time and reach only the first stage
# of their synchronizers. Their wire is bounded to one core period, and their
# hold check is dropped.

# Each reset is taken as launched by its own domain's clock, so that the bound
# below has a start point and the synchronizer's input is not left untimed.
set_input_delay 0 -clock clk           [get_ports rst_n]
set_input_delay 0 -clock ring_clk      [get_ports ring_rst_n]

set core_reset_sync [get_cells u_core_reset_sync.u_sync.capture*]
set ring_reset_sync [get_cells u_ring_reset_sync.u_sync.capture*]

# Core reset into its synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# Core reset, no hold relation to clk
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# Ring reset into its synchronizer, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# Ring reset, no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync
