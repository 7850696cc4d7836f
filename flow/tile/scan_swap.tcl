#==============================================================================
# scan_swap.tcl   Plain flops to SDFH scan flops
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design power slow ""

swap_scan_flops $design
global_connect

save_stage $design scan_swap
