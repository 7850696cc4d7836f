#==============================================================================
# global_place.tcl   Timing-driven global placement of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design scan_swap slow [env_or SDC constraints/$design.func.sdc]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# The target density stays a few points above the start utilization, so the
# tree's wide compare buses keep some room to route.
global_placement \
  -timing_driven \
  -routability_driven \
  -density [expr {$tile_utilization + 0.08}]

save_stage $design global_place
