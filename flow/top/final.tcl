#==============================================================================
# final.tcl   Final database, DEF and layout figures of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
set dir    [level_dir $design]
load_stage $design eco slow ""

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Decap cells are left out, because cells put in after routing can break
# spacing to the wires beside them. Filler cells carry only the rails, and a
# gap takes the flavour of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage $design final

#------------------------------------------------------------------------------
# Router's check
#------------------------------------------------------------------------------
drt::check_drc -output_file $dir/reports/final_drc.rpt
set violations [count_markers $dir/reports/final_drc.rpt]
puts "router violations: $violations after fill"

#------------------------------------------------------------------------------
# Cell figures
#------------------------------------------------------------------------------
set counts(logic)   0
set counts(flops)   0
set counts(clock)   0
set counts(hold)    0
set counts(taps)    0
set counts(fillers) 0
set counts(tiles)   0
set cell_area 0.0
set held_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match FILLER* $name]} {
    incr counts(fillers)
    continue
  }
  set held_area [expr {$held_area + $area}]
  if {[$master isBlock]} {
    incr counts(tiles)
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr counts(taps)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    incr counts(flops)
  } elseif {[regexp {^(clkbuf|clkinv|clk_trunk|clk_leaf)} [$inst getName]]} {
    incr counts(clock)
  } elseif {[string match hold* [$inst getName]]} {
    incr counts(hold)
  } else {
    incr counts(logic)
  }
}

set core      [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells     [expr {$counts(logic) + $counts(flops) + $counts(clock) + $counts(hold)}]

# Row sites that no cell covers
set free_sites 0
foreach row [[ord::get_db_block] getRows] {
  incr free_sites [$row getSiteCount]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr free_sites [expr {-([$master getWidth] / [[$master getSite] getWidth]) * ([$master getHeight] / [[$master getSite] getHeight])}]
}

set report [open $dir/reports/final_cells.txt w]
puts $report [format "%-26s %10d"         "placed cells"          $cells]
puts $report [format "%-26s %10d"         "  flops and clock gates" $counts(flops)]
puts $report [format "%-26s %10d"         "  clock tree cells"    $counts(clock)]
puts $report [format "%-26s %10d"         "  hold buffers"        $counts(hold)]
puts $report [format "%-26s %10d"         "  other logic"         $counts(logic)]
puts $report [format "%-26s %10d"         "hardened tiles"        $counts(tiles)]
puts $report [format "%-26s %10d"         "taps"                  $counts(taps)]
puts $report [format "%-26s %10d"         "fillers"               $counts(fillers)]
puts $report [format "%-26s %10.1f um2"   "cell area"             $cell_area]
puts $report [format "%-26s %10.1f um2"   "core area"             $core_area]
puts $report [format "%-26s %10.1f %%"    "utilization, taps, tiles" [expr {100.0 * $held_area / $core_area}]]
puts $report [format "%-26s %10d"         "row sites left empty"  $free_sites]
puts $report [format "%-26s %10d"         "router violations"     $violations]
close $report
puts "cells: $cells placed, [format %.1f [expr {100.0 * $held_area / $core_area}]] % of the core with taps and tiles, $free_sites row sites left empty"

#------------------------------------------------------------------------------
# Parasitics for the views
#------------------------------------------------------------------------------
write_extraction $dir final
