#==============================================================================
# netlist.tcl   Logic netlist of the tile after its last stage
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set stage  [env_or STAGE placed]
set dir    [level_dir $design]

read_db $dir/$stage.odb

#------------------------------------------------------------------------------
# Physical-only cells
#------------------------------------------------------------------------------
# Masters with supply pins alone (taps, fill, decaps) stay out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $dir/$stage.v
