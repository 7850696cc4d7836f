#==============================================================================
# detail_route.tcl   Detailed routing, antennas and fill of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final
load_stage $design global_route {slow fast} ""
estimate_parasitics -global_routing
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------
route_in_detail $design $dir/reports/detail_route_drc.rpt

#------------------------------------------------------------------------------
# Hold repair on extracted wires
#------------------------------------------------------------------------------
# The extracted clock tree moves the input registers by several ps against
# the mean arrival, from which the port delays count, and global routes do
# not show it. Hold is repaired once more here, and the nets of every cell
# that the repair adds, sizes or moves are routed again.
extract_wires $dir $sdc
report_corner_slack $design detail_route_first

set snapshot [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
puts "nets routed again: [unroute_changed_nets $snapshot]"
global_route -end_incremental

route_in_detail $design $dir/reports/detail_route_drc.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
set antenna_violations [check_antennas -report_file $dir/reports/antenna.rpt]
puts "antenna violations: $antenna_violations"

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Decap cells are left out, because cells put in after routing can break
# spacing to the wires beside them. Filler cells carry only the rails, and a
# gap takes the flavour of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage $design detail_route

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the save.
extract_wires $dir $sdc

report_tile_pin_arrivals $design detail_route slow
report_clock_arrivals $design detail_route slow
report_corner_slack $design detail_route
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/detail_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/reports/detail_route_limits.rpt
report_design_area
