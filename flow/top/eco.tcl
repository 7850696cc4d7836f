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
