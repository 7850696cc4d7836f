#==============================================================================
# global_route.tcl   Global routing and repair of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final
load_stage $design hold {slow fast} ""
estimate_parasitics -placement
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Layer capacity
#------------------------------------------------------------------------------
# No layer is cut. Every layer is under a sixth of its tracks, but the two
# corners where the west column meets the strips need all of them: with the
# tile's cuts of 0.5 on M2, 0.3 on M3 and 0.15 above, those gcells overflowed.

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
# Ends that meet the hold margin get no padding here. The post-route stage
# repairs hold again on extracted wires, and padding on global routes had
# put two or three more buffers behind half the enqueue registers, which
# met the margin by 20 ps at the time.
repair_hold unpadded
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
puts "overflow: [expr {[file exists $congestion_report] ? "gcells over capacity, see $congestion_report" : "none"}]"

check_placement -verbose
global_connect
estimate_parasitics -global_routing

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_tile_pin_arrivals $design global_route slow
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
