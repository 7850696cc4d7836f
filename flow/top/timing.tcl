#==============================================================================
# timing.tcl   Placed timing of the block at the slow corner
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
load_stage $design placed slow [env_or SDC constraints/$design.func.sdc]
estimate_parasitics -placement

set report [level_dir $design]/reports/placed_timing.rpt
report_worst_slack -max -digits 1                                     >  $report
report_tns -digits 1                                                  >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators  >> $report
report_design_area                                                    >> $report

report_worst_slack -max -digits 1
report_design_area
