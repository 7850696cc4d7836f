#==============================================================================
# abstract.tcl   LEF and timing view of the placed tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]
set corner [env_or CORNER slow]

#------------------------------------------------------------------------------
# Constraints for the view
#------------------------------------------------------------------------------
# The view is written from the tile's SDC less its driving cells, which would
# otherwise be counted into every arc. Each corner is written in a session of
# its own, so that no view takes another corner's clock-to-output.
set source_sdc [open [env_or SDC constraints/$design.func.sdc] r]
set view_sdc   [open $dir/abstract_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

load_stage $design placed $corner $dir/abstract_$corner.sdc
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Timing view
#------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib

#------------------------------------------------------------------------------
# Physical view
#------------------------------------------------------------------------------
# Layers M1 to M6 are blocked over the whole tile, also those that placement
# has not used yet, so that the top routes over the tile on M7 alone.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
