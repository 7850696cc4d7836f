#==============================================================================
# global_place.tcl   Timing-driven global placement of the block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
load_stage $design scan_swap slow [env_or SDC constraints/$design.func.sdc]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Tile array and columns
#------------------------------------------------------------------------------
set core  [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}

set array_left  [$core xMax]
set array_right [$core xMin]
foreach tile $tiles {
  set array_left  [expr {min($array_left, [[$tile getBBox] xMin])}]
  set array_right [expr {max($array_right, [[$tile getBBox] xMax])}]
}
set middle_x [expr {($array_left + $array_right) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set column_box(west) [list [$core xMin] [$core yMin] [expr {$array_left - [dbu $tile_halo]}] [$core yMax]]
set column_box(east) [list [expr {$array_right + [dbu $tile_halo]}] [$core yMin] [$core xMax] [$core yMax]]

# Registers among the cells of a fanin or fanout query
proc registers_of {cells} {
  set registers {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend registers $inst
    }
  }
  return $registers
}

#------------------------------------------------------------------------------
# Port registers
#------------------------------------------------------------------------------
# The first register behind an input pin and the last one in front of an
# output pin belong beside that pin. A port net gets no repeaters from
# repair, so such a register out in the array would reach its pin over one
# long bare wire. Clock pins are left out, and so are the scan pins on the
# south edge.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

set die [$block getDieArea]
set pin_ys {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_of [get_fanout -from $port -endpoints_only -only_cells]]
  } else {
    set registers [registers_of [get_fanin -to $port -startpoints_only -only_cells]]
  }
  foreach register $registers {
    dict lappend pin_ys $register [list $side [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

#------------------------------------------------------------------------------
# Slots beside the pins
#------------------------------------------------------------------------------
# Each port register is placed before global placement in the row nearest
# its pin, as close to the edge as the taps allow, and fixed there. Its slot
# is as wide as the widest scan flop, so that repair can still size it up
# in place. A register whose pins lie more than 20 um apart along the edge,
# such as the ring master's echo of the ring port, is left to its column.
set slot_width [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth]
set edge_reach [expr {3 * $slot_width}]
set pin_spread [dbu 20.0]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend taken [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# First slot of a row stretch, counted from the given edge, that no fixed
# cell covers, or "" if there is none
proc free_slot {row_y from to width edge} {
  upvar #0 taken taken
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  if {$edge eq "west"} {
    set x $from
    foreach span [lsort -integer -index 0 $busy] {
      lassign $span left right
      if {$left < $x + $width && $right > $x} {
        set x $right
      }
    }
    return [expr {$x + $width <= $to ? $x : ""}]
  }
  set x [expr {$to - $width}]
  foreach span [lsort -integer -decreasing -index 1 $busy] {
    lassign $span left right
    if {$left < $x + $width && $right > $x} {
      set x [expr {$left - $width}]
    }
  }
  return [expr {$x >= $from ? $x : ""}]
}

set beside    0
set to_column {}
dict for {register pins} $pin_ys {
  set side [lindex $pins 0 0]
  set low  [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
  if {$high - $low > $pin_spread} {
    dict set to_column $register $side
    continue
  }
  set target [expr {($low + $high) / 2}]
  lassign $column_box($side) box_left box_bottom box_right box_top

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $box_left && [$row_box xMin] < $box_right} {
      lappend rows [list $row [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $target)}]]
    }
  }
  set x ""
  foreach entry [lsort -integer -index 1 $rows] {
    set row     [lindex $entry 0]
    set row_box [$row getBBox]
    set from    [expr {max([$row_box xMin], $box_left)}]
    set to      [expr {min([$row_box xMax], $box_right)}]
    if {$side eq "west"} {
      set to [expr {min($to, $from + $edge_reach)}]
    } else {
      set from [expr {max($from, $to - $edge_reach)}]
    }
    set x [free_slot [$row_box yMin] $from $to $slot_width $side]
    if {$x ne ""} {
      $register setOrient [$row getOrient]
      $register setLocation $x [$row_box yMin]
      $register setPlacementStatus FIRM
      dict lappend taken [$row_box yMin] [list $x [expr {$x + $slot_width}]]
      incr beside
      break
    }
  }
  if {$x eq ""} {
    dict set to_column $register $side
  }
}
puts "port registers: $beside fixed beside their pins, [dict size $to_column] left to the columns"

#------------------------------------------------------------------------------
# Units at the west edge
#------------------------------------------------------------------------------
# The ring master, both reset synchronizers and the ready level counter
# sit where the ring port, the resets and the clock enter. So do the enqueue
# FIFOs and their due tests, which close the ready loop with the input
# registers and read the corner register of the time stamp. The registers
# of a column are held in it by a region, and so are the port registers
# that found no slot.
set west_units {
  u_ring_master.* u_core_reset_sync.* u_ring_reset_sync.* ready_count*
  g_link*.u_enq_link.slot_* g_link*.u_enq_link.count* g_link*.u_enq_link.read_index*
}
foreach side {west east} {
  set members($side) {}
}
dict for {register side} $to_column {
  lappend members($side) $register
}

foreach cell [get_cells $west_units] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isFixed]} {
    lappend members(west) $inst
  }
}

# The read multiplexers of the enqueue FIFOs stay with their slots. Left
# free, they settle in the strips by the tiles, and then every slot bit of
# a link crosses from the column into a strip: about 1,900 nets for each
# strip, where its edge with the column has some 1,100 tracks.
set slot_outputs [get_pins -of_objects [get_cells g_link*.u_enq_link.slot_*] -filter "direction == output"]
foreach cell [get_fanout -from $slot_outputs -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend members(west) $inst
  }
}

#------------------------------------------------------------------------------
# Ring registers between the rows
#------------------------------------------------------------------------------
# A register fed by a tile of one row that feeds a tile of the other row
# would stand over the array, on the straight line between the two. It is
# held in the column nearer to both tiles, so that its wires run round the
# array through the strips and the column.
set fed_by {}
set feeds  {}
foreach tile $tiles {
  set cell    [get_cells [$tile getName]]
  set tile_x  [lindex [inst_center $tile] 0]
  set tile_up [expr {[lindex [inst_center $tile] 1] > $middle_y}]
  foreach register [registers_of [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]] {
    dict set fed_by $register [list $tile_x $tile_up]
  }
  foreach register [registers_of [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]] {
    dict set feeds $register [list $tile_x $tile_up]
  }
}

dict for {register source} $fed_by {
  if {![dict exists $feeds $register]} {
    continue
  }
  lassign $source source_x source_up
  lassign [dict get $feeds $register] sink_x sink_up
  if {$source_up != $sink_up} {
    lappend members([expr {$source_x + $sink_x < 2 * $middle_x ? "west" : "east"}]) $register
  }
}

#------------------------------------------------------------------------------
# Column groups
#------------------------------------------------------------------------------
foreach side {west east} {
  set region [odb::dbRegion_create $block ${side}_column]
  odb::dbBox_create $region {*}$column_box($side)
  set group [odb::dbGroup_create $region ${side}_column]
  foreach inst [lsort -unique $members($side)] {
    $group addInst $inst
  }
  puts "column registers: [llength [$group getInsts]] in the $side column"
}

#------------------------------------------------------------------------------
# Nets across the array
#------------------------------------------------------------------------------
# The scan ports of the north row's tiles lie on the south edge, so the nets
# between these ports and their tiles cross both tile rows, where no cell
# can stand. They run on M7, the layer kept for signals over the tiles, and
# placement leaves them unbuffered instead of stringing buffers over a tile.
set crossing_nets {}
foreach tile $tiles {
  set tile_up [expr {[lindex [inst_center $tile] 1] > $middle_y}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    set pin_box [[lindex [$net getBTerms] 0] getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 > $middle_y) != $tile_up} {
      lappend crossing_nets [$net getName]
    }
  }
}

foreach name $crossing_nets {
  set_net_routing -layers M7 [get_nets $name]
  set_dont_touch [get_nets $name]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.6

#------------------------------------------------------------------------------
# Repeaters of the nets across the array
#------------------------------------------------------------------------------
# Each crossing net gets one strong buffer in the strip beside its driving
# pin, which then drives the M7 wire alone. Only the far part stays on M7,
# and only that part is kept from repair.
set repeater_cell BUFx12f_ASAP7_75t_L
set pin_step [expr {$tile_halo + 2 * $row_height}]
set port_repeaters 0

foreach name $crossing_nets {
  set net   [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  set iterm [lindex [$net getITerms] 0]
  if {[$bterm getIoType] eq "INPUT"} {
    set pin_box [$bterm getBBox]
    set y [expr {[microns [$core yMin]] + $row_height}]
  } else {
    set pin_box  [$iterm getBBox]
    set tile_box [[$iterm getInst] getBBox]
    if {[$pin_box yMin] + [$pin_box yMax] > [$tile_box yMin] + [$tile_box yMax]} {
      set y [expr {[microns [$tile_box yMax]] + $pin_step}]
    } else {
      set y [expr {[microns [$tile_box yMin]] - $pin_step}]
    }
  }
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

  # A name with brackets would be escaped apart in the netlist and the SPEF,
  # which leaves the repeater's nets without parasitics at sign-off.
  set base [string trim [regsub -all {\W+} $name _] _]
  unset_dont_touch [get_nets $name]
  set repeater [insert_buffer -buffer_cell $repeater_cell -net $name -location [list $x $y] \
    -buffer_name ${base}_repeater -net_name ${base}_across]
  set_net_routing -reset [get_nets $name]
  set far_net [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]

  # An output's M7 wire ends in a second repeater beside its pin. The block's
  # timing view counts no wire between the last cell and a port, and this
  # wire alone takes 55 to 80 ps.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_box [$bterm getBBox]
    set port_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set port_y   [expr {[microns [$core yMin]] + $row_height}]
    set port_repeater [insert_buffer -buffer_cell $repeater_cell -net $name \
      -location [list $port_x $port_y] -buffer_name ${base}_port_repeater -net_name ${base}_long]
    set far_net [get_nets -of_objects [get_pins -of_objects $port_repeater -filter "direction == input"]]
    incr port_repeaters
  }
  set_dont_touch $far_net
}
puts "nets across the array: [llength $crossing_nets] on M7 behind repeaters, $port_repeaters ending in a repeater beside their pin"

save_stage $design global_place
