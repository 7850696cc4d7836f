#==============================================================================
# detail_place.tcl   Repair and legal placement of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design scan_stitch slow [env_or SDC constraints/$design.func.sdc]

#------------------------------------------------------------------------------
# Electrical repair
#------------------------------------------------------------------------------
# A port net is not repaired, so the scan enable first gets a root buffer
# behind its pin. The fanout limit then has repair build its tree, and that of
# the entries' shared write data.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell $buffer_cell -net [$scan_enable getName] -buffer_name scan_en_root -net_name scan_en_tree
set_max_fanout 32 [current_design]

estimate_parasitics -placement
repair_design

#------------------------------------------------------------------------------
# Setup repair
#------------------------------------------------------------------------------
# Clocks are still ideal, so hold is left to the repair behind the clock tree.
# The logic that setup repair rebuilds can miss a slew limit, which a second
# electrical pass mends.
repair_timing -setup
repair_design

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

save_stage $design placed
