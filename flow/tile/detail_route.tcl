#==============================================================================
# detail_route.tcl   Detailed routing and antennas of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]
set sdc    [env_or SDC constraints/$design.func.sdc]
load_stage $design global_route {slow fast} ""
estimate_parasitics -global_routing
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------
route_in_detail $design $dir/reports/detail_route_drc.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
set antenna_violations [check_antennas -report_file $dir/reports/antenna.rpt]
puts "antenna violations: $antenna_violations"

save_stage $design detail_route

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the save.
extract_wires $dir $sdc detail_route

report_clock_arrivals $design detail_route slow
report_corner_slack $design detail_route
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/detail_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/detail_route_hold.rpt
puts "limit violators: [count_limit_violators $dir/reports/detail_route_limits.rpt]"
report_design_area
