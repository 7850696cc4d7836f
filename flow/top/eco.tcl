#==============================================================================
# eco.tcl   Post-route repair of the routed block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final
load_stage $design detail_route {slow fast} ""
read_spef $dir/detail_route.spef
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Figures before repair
#------------------------------------------------------------------------------
report_corner_slack $design eco_before
puts "limit violators before: [count_limit_violators $dir/reports/eco_before_limits.rpt]"

#------------------------------------------------------------------------------
# Repair on extracted wires
#------------------------------------------------------------------------------
# Only the nets of cells that the repair adds, sizes or moves lose their
# wires, so the router redoes those and leaves the rest of the layout alone.
set snapshot [cell_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup

# Ends that meet the hold margin get no padding. Each port register needs
# about 49 ps of delay cells against its budget, and padding on top of that
# had added 767 delay cells on 560 ends that already met the margin, for
# 4.7 ps of hold slack at sign-off beyond it.
#
# The clk inputs take 10 ps more. The flat check counts their budgets from the
# mean arrival over every register of the hierarchy, which the tiles set,
# while this session sees the block's own registers alone. Their means can lie
# 9 ps apart at FF (the routed tile of release 1.3), within the skew target
# but enough to take a port path below zero hold flat. The SDC is read again
# afterwards, so every later figure is the SDC's own.
set outside [at_mean_arrival clk]
set clk_inputs [concat \
  [get_ports -filter "direction == input" enq_*] \
  [get_ports -filter "direction == input" deq_*] \
  [get_ports ts_now*]]
set_input_delay {*}$outside -min -10 $clk_inputs
repair_hold unpadded
read_clocked_sdc $sdc

# The block's timing view counts no wire between the last cell and an output
# port. Repair strings buffers along a long output net and may leave the last
# of them far from the pin: in release 1.3's first layout six scan outputs
# ended 27 to 35 um from their pins, and the views of two of them came out 6
# to 9 ps early at SS, over the Liberty check's 1%. An output whose driver
# stands more than port_reach um from its pin gets a buffer beside the pin.
set port_reach  20.0
set port_buffer BUFx4_ASAP7_75t_L
set core        [[ord::get_db_block] getCoreArea]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set reach [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x) + \
                     abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}]
    if {$reach <= $port_reach} {
      continue
    }
    set x [expr {min(max($pin_x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 1.0)}]
    set y [expr {min(max($pin_y, [microns [$core yMin]] + $row_height), [microns [$core yMax]] - $row_height)}]
    set base [string trim [regsub -all {\W+} [$bterm getName] _] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name ${base}_pin_buffer -net_name ${base}_to_pin
    puts "port buffer: [$bterm getName], driver [[$iterm getInst] getName] [format %.1f $reach] um from its pin"
    incr port_buffers
  }
}
puts "port buffers beside their pins: $port_buffers"

detailed_placement
set changed_nets [unroute_changed_nets $snapshot]
global_route -end_incremental
puts "nets routed again: $changed_nets"

if {$changed_nets == 0} {
  puts "eco: nothing to repair, the layout is unchanged"
} else {
  route_in_detail $design $dir/reports/eco_drc.rpt
}

save_stage $design eco

#------------------------------------------------------------------------------
# Figures after repair
#------------------------------------------------------------------------------
extract_wires $dir $sdc eco

lassign [count_hold_cells] added_hold sized_hold
puts "hold cells: $added_hold added, $sized_hold delay cells sized in place"
report_tile_pin_arrivals $design eco slow
report_clock_arrivals $design eco slow
report_corner_slack $design eco_after
puts "limit violators after: [count_limit_violators $dir/reports/eco_after_limits.rpt]"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/eco_hold.rpt
report_design_area
