#==============================================================================
# abstract.tcl   LEF and timing views of the routed block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set corner    [env_or CORNER slow]
set tile_view sched_tile_final

#------------------------------------------------------------------------------
# Constraints for the view
#------------------------------------------------------------------------------
# The driving cells of the SDC are left out, since the view would otherwise
# count them into every input arc. Each corner is written in a session of its
# own, so that no view takes another corner's clock-to-output.
set source_sdc [open [env_or SDC constraints/$design.func.sdc] r]
set view_sdc   [open $dir/abstract_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

load_stage $design final $corner ""
read_spef $dir/final.spef
read_clocked_sdc $dir/abstract_$corner.sdc

#------------------------------------------------------------------------------
# Timing view
#------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib

#------------------------------------------------------------------------------
# Physical view
#------------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
