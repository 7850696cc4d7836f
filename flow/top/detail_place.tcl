#==============================================================================
# detail_place.tcl   Repair and legal placement of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
load_stage $design scan_stitch slow [env_or SDC constraints/$design.func.sdc]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Tile array
#------------------------------------------------------------------------------
set core         [$block getCoreArea]
set array_left   [$core xMax]
set array_right  [$core xMin]
set array_bottom [$core yMax]
set array_top    [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_left   [expr {min($array_left, [$box xMin])}]
    set array_right  [expr {max($array_right, [$box xMax])}]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    set array_top    [expr {max($array_top, [$box yMax])}]
  }
}
set halo [dbu $tile_halo]

#------------------------------------------------------------------------------
# Cells over the array
#------------------------------------------------------------------------------
# Global placement leaves a few hundred cells over the tiles and in the
# channels, where there are no rows. Each moves to the nearest edge of a
# strip or a column before repair, so that repair buffers its nets from
# where the cell will stand.
set relocated 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  lassign [inst_center $inst] x y
  if {$x <= $array_left - $halo || $x >= $array_right + $halo ||
      $y <= $array_bottom - $halo || $y >= $array_top + $halo} {
    continue
  }
  lassign [$inst getLocation] left bottom
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set moves [list \
    [list [expr {$y - $array_bottom + $halo}] $left [expr {$array_bottom - $halo - $height}]] \
    [list [expr {$array_top + $halo - $y}]    $left [expr {$array_top + $halo}]] \
    [list [expr {$x - $array_left + $halo}]   [expr {$array_left - $halo - $width}] $bottom] \
    [list [expr {$array_right + $halo - $x}]  [expr {$array_right + $halo}] $bottom]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_left new_bottom
  $inst setLocation $new_left $new_bottom
  incr relocated
}
puts "cells over the array: $relocated moved to a strip or column"

#------------------------------------------------------------------------------
# Electrical repair
#------------------------------------------------------------------------------
# A port net is not repaired, so the scan enable first gets a root buffer
# behind its pin. The fanout limit then has repair build its tree.
set scan_enable [[$block findBTerm scan_en] getNet]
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
# Column groups
#------------------------------------------------------------------------------
# The legalizer keeps a cell of no group out of every group's region. A free
# cell in a column, or beside one and nearer to it than to a strip, joins
# that column's group to avoid a long move. Buffers and logic that repair
# gave a group but placed nearer to a strip leave it. The registers that
# global placement held in a column stay there.
proc column_distance {group x} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  return [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
}

set joined 0
set left   0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {[$inst isFixed] || ($group ne "NULL" && [[$inst getMaster] isSequential])} {
    continue
  }
  lassign [inst_center $inst] x y
  set nearest  "NULL"
  set distance 1e12
  foreach column [$block getGroups] {
    if {[column_distance $column $x] < $distance} {
      set nearest  $column
      set distance [column_distance $column $x]
    }
  }
  set strip_distance [expr {max(min($y - $array_bottom, $array_top - $y), 0)}]
  if {$distance > 0 && $distance >= $strip_distance} {
    set nearest "NULL"
  }

  if {$group eq $nearest} {
    continue
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
    incr left
  }
  if {$nearest ne "NULL"} {
    $nearest addInst $inst
    incr joined
  }
}
puts "column groups: $joined cells joined, $left left"

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

save_stage $design placed
