#==============================================================================
# cts.tcl   Clock trunk to the tiles and trees of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design    egress_sched
set dir       [level_dir $design]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final
load_stage $design placed {slow fast} $sdc
set block [ord::get_db_block]
set core  [$block getCoreArea]

#------------------------------------------------------------------------------
# Column groups
#------------------------------------------------------------------------------
# The groups have held the column registers through placement. They are
# dissolved here, because the legalizer keeps every cell of no group out of
# a group's region, clock and hold buffers too.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
buffer_bare_inputs

# Setup repair removes a buffer that no path needs, which left the reset
# inputs bare in front of their synchronizers. The port buffers are kept.
# The tool appends a number to each buffer's name, so they are found on the
# port nets by their name's start.
set kept_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set base [string trim [regsub -all {\W+} [$bterm getName] _] _]
  foreach iterm [$net getITerms] {
    if {[string match ${base}_buffer* [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept_buffers
    }
  }
}
puts "port buffers kept: $kept_buffers"
puts "outputs given a buffer of their own: [buffer_shared_outputs]"

#------------------------------------------------------------------------------
# Trunk points from the floorplan
#------------------------------------------------------------------------------
# The trunk climbs the west column to the height midway between the strip
# centers, where it splits into a south and a north branch of equal length.
# Each branch runs east along its strip to the middle of its tile row, and an
# H of two levels ends in one leaf buffer under each tile's clock pin.
#
# Hops of up to 150 um between BUFx12f cells reach the pins in 316 ps at the
# slow corner before routing. Hops of 120 um took 338 ps, and BUFx16f or
# BUFx24 cells were slower still, since their input load slows each hop.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_step 150.0

set south_top    [microns [$core yMax]]
set north_bottom [microns [$core yMin]]
set array_left   [microns [$core xMax]]
foreach index {0 1 2 3 4 5 6 7} {
  set tile [$block findInst u_tile_$index]
  set box  [$tile getBBox]
  set pin  [[$tile findITerm clk] getBBox]
  set pin_x($index) [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set array_left [expr {min($array_left, [microns [$box xMin]])}]
  if {$index < 4} {
    set south_top [expr {min($south_top, [microns [$box yMin]] - $tile_halo)}]
  } else {
    set north_bottom [expr {max($north_bottom, [microns [$box yMax]] + $tile_halo)}]
  }
}

set strip_y(south) [expr {([microns [$core yMin]] + $south_top) / 2}]
set strip_y(north) [expr {($north_bottom + [microns [$core yMax]]) / 2}]
set core_bottom    [microns [$core yMin]]
set leaf_y(south)  [expr {$core_bottom + [snap_down [expr {$south_top - $core_bottom}] $row_height] - $row_height}]
set leaf_y(north)  [expr {$core_bottom + [snap_up [expr {$north_bottom - $core_bottom}] $row_height]}]
set split_y        [expr {($strip_y(south) + $strip_y(north)) / 2}]
set column_x       [expr {([microns [$core xMin]] + $array_left) / 2}]

#------------------------------------------------------------------------------
# Trunk buffers
#------------------------------------------------------------------------------
# A trunk buffer takes the first free site of its row at or east of the
# point, and is fixed there before the other cells are legalized, so that
# they make way for it and the trunk keeps its shape.
proc trunk_buffer {name x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set width  [$master getWidth]
  set x [dbu $x]
  set y [dbu $y]
  set row "NULL"
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row for the trunk buffer $name at [microns $x] [microns $y] um"
  }
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  set fixed {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isFixed] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend fixed [list [$other xMin] [$other xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span from to
    if {$from < $left + $width && $to > $left} {
      set left [expr {[$box xMin] + ($to - [$box xMin] + $site - 1) / $site * $site}]
    }
  }

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $left [$box yMin]
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# Buffers at most trunk_step apart along a run that goes first along x and
# then along y, the last one at the end of the run.
proc trunk_run {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run_x  [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $::trunk_step - 1e-6)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set input [trunk_buffer ${name}_$step $x $y $input]
  }
  return $input
}

#------------------------------------------------------------------------------
# Trunk
#------------------------------------------------------------------------------
set trunk_cells {}
set clock_net [[$block findBTerm clk] getNet]
set port_box  [[$block findBTerm clk] getBBox]
set port_y    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Registers and tile pins are taken off the port net before it gets the root
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

set root  [trunk_buffer clk_trunk_root $column_x $port_y $clock_net]
set split [trunk_run clk_trunk_up $root [list $column_x $port_y] [list $column_x $split_y]]

foreach side {south north} first {0 4} {
  set corner [trunk_run clk_trunk_${side} $split [list $column_x $split_y] [list $column_x $strip_y($side)]]
  set middle_x [expr {($pin_x([expr {$first + 1}]) + $pin_x([expr {$first + 2}])) / 2}]
  set middle [trunk_run clk_trunk_${side}_strip $corner [list $column_x $strip_y($side)] [list $middle_x $strip_y($side)]]
  foreach half {west east} pair [list [list $first [expr {$first + 1}]] [list [expr {$first + 2}] [expr {$first + 3}]]] {
    lassign $pair left right
    set h_x  [expr {($pin_x($left) + $pin_x($right)) / 2}]
    set node [trunk_run clk_trunk_${side}_$half $middle [list $middle_x $strip_y($side)] [list $h_x $strip_y($side)]]
    foreach index $pair {
      set leaf($index) [trunk_run clk_leaf_$index $node [list $h_x $strip_y($side)] [list $pin_x($index) $leaf_y($side)]]
    }
  }
}

#------------------------------------------------------------------------------
# Tile taps
#------------------------------------------------------------------------------
# Each leaf net carries its tile's clock pin and the block's own registers
# that lie nearer to that pin than to any other. The tree below the leaf is
# built by the tree builder, which delays the registers by the tile's own
# insertion delay from its timing view, so that both levels are balanced.
set leaf_count {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_tile_(\d+)} [$inst getName] -> nearest
  } else {
    lassign [inst_center $inst] x y
    set nearest  0
    set distance 1e12
    foreach index {0 1 2 3 4 5 6 7} {
      set pin [[[$block findInst u_tile_$index] findITerm clk] getBBox]
      set gap [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
      if {$gap < $distance} {
        set nearest  $index
        set distance $gap
      }
    }
  }
  $iterm connect $leaf($nearest)
  dict incr leaf_count $nearest
}
dict for {index count} [lsort -stride 2 -integer -index 0 $leaf_count] {
  puts "clock leaf $index: [expr {$count - 1}] registers and the tile pin"
}

detailed_placement
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/A]]
}
puts "clock trunk: [llength $trunk_cells] buffers"
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Trees below the leaves
#------------------------------------------------------------------------------
set tree_nets [list [[$block findBTerm ring_clk] getNet]]
foreach index {0 1 2 3 4 5 6 7} {
  lappend tree_nets $leaf($index)
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}]
report_cts -out_file $dir/reports/cts.txt

estimate_parasitics -placement
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Setup repair
#------------------------------------------------------------------------------
# Hold is repaired in the next stage, with the fast corner alone.
repair_timing -setup

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_tile_pin_arrivals $design cts slow
report_clock_arrivals $design cts slow
report_corner_slack $design cts
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/cts_hold.rpt
report_design_area

save_stage $design cts
