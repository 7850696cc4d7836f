#==============================================================================
# global_route.tcl   Global routing and repair of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]
set sdc    [env_or SDC constraints/$design.func.sdc]
load_stage $design cts {slow fast} ""
estimate_parasitics -placement
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Layer capacity
#------------------------------------------------------------------------------
# Every layer stays under a third of its tracks, so the cuts only keep the
# pin layers M2 and M3 clear for the detailed router's access to the cells.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M6 0.15

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------
# The router writes the congestion report only where gcells overflow.
set congestion_report $dir/reports/global_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Repair on the global routes
#------------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup
# Ends that meet the hold margin get no padding here, since the post-route
# stage repairs hold again on extracted wires. Padding on global routes had
# put 336 cells behind 23 ends that missed the margin.
if {$pre_route_hold} {
  repair_hold unpadded
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
puts "overflow: [expr {[file exists $congestion_report] ? "gcells over capacity, see $congestion_report" : "none"}]"

check_placement -verbose
global_connect
estimate_parasitics -global_routing

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_clock_arrivals $design global_route slow
report_corner_slack $design global_route
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/global_route_limits.rpt
report_design_area

#------------------------------------------------------------------------------
# Gate to detailed routing
#------------------------------------------------------------------------------
# Detailed routing starts only without overflow and with setup met within 1%
# of the period at the slow corner, since the later stages repair hold alone.
if {[file exists $congestion_report]} {
  error "global routing overflows, see $congestion_report"
}
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
if {$setup_slack < -0.01 * [get_property [get_clocks clk] period] * 1e-12} {
  error "setup misses by [seconds_to_ps [expr {-$setup_slack}]] ps at the slow corner after global routing"
}

save_stage $design global_route
