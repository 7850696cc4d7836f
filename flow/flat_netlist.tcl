#==============================================================================
# flat_netlist.tcl   Routed netlist of one level for flat timing
#==============================================================================
source [file join [file dirname [info script]] common.tcl]

set design [env_or DESIGN sched_tile]
set output [env_or NETLIST [level_dir flat]/$design.v]

read_db [level_dir $design]/final.odb

# Taps and fillers have no signal pins and nothing to time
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

write_verilog -remove_cells $physical_cells $output
