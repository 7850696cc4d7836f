#==============================================================================
# hold.tcl   Hold repair of the block at the fast corner
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final

# The fast corner is loaded alone. With both corners in one session the
# repair sized each chain for the slow corner's miss by the fast corner's
# buffer delays, which gave the port registers seven buffers where five met
# both corners. The slow corner's hold is timed again at global routing.
load_stage $design cts fast ""
estimate_parasitics -placement
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Hold repair
#------------------------------------------------------------------------------
repair_hold

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_corner_slack $design hold
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/hold_hold.rpt
report_design_area

save_stage $design hold
