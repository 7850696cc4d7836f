#==============================================================================
# abstract.tcl   LEF and timing views of the placed or routed tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]
set corner [env_or CORNER slow]
set stage  [env_or STAGE placed]
set view   [expr {$stage eq "placed" ? $design : "${design}_$stage"}]

#------------------------------------------------------------------------------
# Constraints for the view
#------------------------------------------------------------------------------
# The view is written from the tile's SDC less its driving cells, which would
# otherwise be counted into every arc. Each corner is written in a session of
# its own, so that no view takes another corner's clock-to-output.
set source_sdc [open [env_or SDC constraints/$design.func.sdc] r]
set view_sdc   [open $dir/abstract_${view}_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

# The view of the routed tile carries its own clock insertion delay on
# extracted wires, so that the top can balance its tree against it.
if {$stage eq "placed"} {
  load_stage $design placed $corner $dir/abstract_${view}_$corner.sdc
  estimate_parasitics -placement
} else {
  load_stage $design $stage $corner ""
  read_spef $dir/$stage.spef
  read_clocked_sdc $dir/abstract_${view}_$corner.sdc
}

#------------------------------------------------------------------------------
# Timing view
#------------------------------------------------------------------------------
write_timing_model -library_name ${view}_$corner $dir/${view}_$corner.lib

#------------------------------------------------------------------------------
# Physical view
#------------------------------------------------------------------------------
# Layers M1 to M6 are blocked over the whole tile, also those that placement
# has not used yet, so that the top routes over the tile on M7 alone.
if {$corner eq "slow" && $stage eq "placed"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
