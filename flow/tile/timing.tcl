#==============================================================================
# timing.tcl   Placed timing of the tile at the slow corner
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design placed slow [env_or SDC constraints/$design.func.sdc]
estimate_parasitics -placement

set report [level_dir $design]/reports/placed_timing.rpt
report_worst_slack -max -digits 1                                     >  $report
report_tns -digits 1                                                  >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $report
report_design_area                                                    >> $report

# Selection loop, winner register to S3 and back
set report [level_dir $design]/reports/selection_loop.rpt
set winner   [get_cells {u_select.slot* u_select.found*}]
set third    [get_cells {u_select.g_block*}]
set first    [get_cells {u_select.g_quad*}]
report_checks -path_delay max -from $winner -to $third -digits 1       >  $report
report_checks -path_delay max -from $third -to $winner -digits 1       >> $report
report_checks -path_delay max -from $winner -to $first -digits 1       >> $report

report_worst_slack -max -digits 1
report_design_area
