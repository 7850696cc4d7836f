#==============================================================================
# floorplan.tcl   Block outline, tile array, keep-outs and pins
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
set dir    [level_dir $design]
set tile_dir [level_dir sched_tile]

#------------------------------------------------------------------------------
# Netlist and tile views
#------------------------------------------------------------------------------
read_platform_lefs
read_lef $tile_dir/sched_tile.lef
read_level_libs $design slow
read_verilog [env_or NETLIST $dir/synth.v]
link_design $design
set_thread_count $thread_count
read_sdc [env_or SDC constraints/$design.func.sdc]
set_cell_limits

set block [ord::get_db_block]
set db    [ord::get_db]
set tile_master [$db findMaster sched_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# The tile column pitch is the smallest whole number of M7 strap pitches that
# leaves at least channel_min between tiles. The same channel separates the
# two rows. Whatever the 50 um outline adds to the planned regions is shared
# out in proportion to their planned sizes.
set column_pitch [expr {ceil(($tile_width + $channel_min - 1e-6) / $m7_pitch) * $m7_pitch}]
set channel      [expr {$column_pitch - $tile_width}]
if {$channel > $channel_max + 1e-6} {
  error "channel of [format %.3f $channel] um is over $channel_max um"
}

set need_width  [expr {$region_planned(west) + 4 * $tile_width + 3 * $channel + $region_planned(east)}]
set need_height [expr {$region_planned(south) + 2 * $tile_height + $channel + $region_planned(north)}]
set die_width   [snap_up $need_width $outline_step]
set die_height  [snap_up $need_height $outline_step]

set extra_width [expr {$die_width - $need_width}]
set west_width  [snap_down [expr {$region_planned(west) + $extra_width * $region_planned(west) / ($region_planned(west) + $region_planned(east))}] $x_grid]
set east_width  [expr {$die_width - $west_width - 4 * $tile_width - 3 * $channel}]
set south_height [snap_down [expr {$region_planned(south) + ($die_height - $need_height) / 2}] $row_height]
set north_height [expr {$die_height - $south_height - 2 * $tile_height - $channel}]

set core_space 1.08
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

#------------------------------------------------------------------------------
# Tile array
#------------------------------------------------------------------------------
# Tile i sits in row i / 4 and column i % 4. The north row is mirrored about
# x, so that every tile's pins face the nearer long edge of the block.
for {set index 0} {$index < 8} {incr index} {
  set row    [expr {$index / 4}]
  set column [expr {$index % 4}]
  set tile   [$block findInst u_tile_$index]
  set x      [expr {$west_width + $column * $column_pitch}]
  set y      [expr {$south_height + $row * ($tile_height + $channel)}]
  $tile setOrient [expr {$row == 0 ? "R0" : "MX"}]
  $tile setLocation [dbu $x] [dbu $y]
  $tile setPlacementStatus FIRM
}

set summary [open $dir/reports/floorplan.txt w]
puts $summary [format "%-22s %10.3f x %.3f um" "outline"      $die_width $die_height]
puts $summary [format "%-22s %10.3f x %.3f um" "tile"         $tile_width $tile_height]
puts $summary [format "%-22s %10.3f um" "tile column pitch"   $column_pitch]
puts $summary [format "%-22s %10.3f um" "channel"             $channel]
puts $summary [format "%-22s %10.3f um" "west column"         $west_width]
puts $summary [format "%-22s %10.3f um" "east column"         $east_width]
puts $summary [format "%-22s %10.3f um" "south strip"         $south_height]
puts $summary [format "%-22s %10.3f um" "north strip"         $north_height]
puts $summary [format "%-22s %10.3f um" "M7 strap pitch"      $m7_pitch]
close $summary

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
# The channels carry power and the clock alone. Their rows are cut away ahead
# of the taps, since a row without cells would still need taps, and placement
# blockages mark the channels for later steps.
set array_left   $west_width
set array_right  [expr {$die_width - $east_width}]
set array_bottom $south_height
set array_top    [expr {$die_height - $north_height}]
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$west_width + $column * $column_pitch + $tile_width}]
  lappend channels [list $left $array_bottom [expr {$left + $channel}] $array_top]
}
set bottom [expr {$south_height + $tile_height}]
lappend channels [list $array_left $bottom $array_right [expr {$bottom + $channel}]]

foreach region $channels {
  create_blockage -region $region
}

foreach row [$block getRows] {
  set box    [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach region $channels {
    lassign $region left bottom right top
    if {[$box yMax] <= [dbu $bottom] || [$box yMin] >= [dbu $top]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$from < [dbu $left]} {
        lappend kept [list $from [expr {min($to, [dbu $left])}]]
      }
      if {$to > [dbu $right]} {
        lappend kept [list [expr {max($from, [dbu $right])}] $to]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }

  set site       [$row getSite]
  set site_width [$site getWidth]
  set origin     [$box xMin]
  set name       [$row getName]
  set orient     [$row getOrient]
  set y          [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set from  [expr {$origin + int(ceil(double($from - $origin) / $site_width)) * $site_width}]
    set sites [expr {($to - $from) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $tile_halo \
  -halo_width_y   $tile_halo

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc enq_link_pins {link} {
  return [concat "enq_valid\[$link\]" [bus_bits enq_data [expr {44 * $link}] [expr {44 * $link + 43}]] "enq_ready\[$link\]"]
}

proc deq_link_pins {link} {
  return [concat "deq_valid\[$link\]" [bus_bits deq_tag [expr {12 * $link}] [expr {12 * $link + 11}]] "deq_credit\[$link\]" "deq_credit_ready\[$link\]"]
}

# Spreads pins evenly over one stretch of an edge, in the order given.
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west  { set layer M4 ; set fixed [microns [$die xMin]] }
    east  { set layer M4 ; set fixed [microns [$die xMax]] }
    south { set layer M5 ; set fixed [microns [$die yMin]] }
  }
  set step  [expr {($to - $from) / max([llength $names], 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "south"} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set edge_keep 2.0
set middle    [expr {$die_height / 2}]

# West edge, south end: clocks, resets, time stamp and ring requests
set west_south [concat clk rst_n ring_clk ring_rst_n [bus_bits ts_now 0 15] ring_in_valid [bus_bits ring_in_data 0 31]]
set west_lower $west_south
set west_upper {}
for {set link 0} {$link < 4} {incr link} {
  set west_lower [concat $west_lower [enq_link_pins $link]]
  set west_upper [concat $west_upper [enq_link_pins [expr {$link + 4}]]]
}
# West edge, north end: ring replies
set west_upper [concat $west_upper ring_out_valid [bus_bits ring_out_data 0 31]]
spread_pins $west_lower west $edge_keep $middle
spread_pins $west_upper west $middle [expr {$die_height - $edge_keep}]

# East edge: dequeue links
set east_lower {}
set east_upper {}
for {set link 0} {$link < 4} {incr link} {
  set east_lower [concat $east_lower [deq_link_pins $link]]
  set east_upper [concat $east_upper [deq_link_pins [expr {$link + 4}]]]
}
spread_pins $east_lower east $edge_keep $middle
spread_pins $east_upper east $middle [expr {$die_height - $edge_keep}]

# South edge: scan, each tile's chains under its column
set scan_width 0
while {[$block findBTerm "scan_in\[$scan_width\]"] ne "NULL"} {
  incr scan_width
}
set tile_chains 0
foreach iterm [[$block findInst u_tile_0] getITerms] {
  if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
    incr tile_chains
  }
}
set top_chains [expr {$scan_width - 8 * $tile_chains}]

set scan_west [list scan_en]
for {set chain [expr {8 * $tile_chains}]} {$chain < $scan_width} {incr chain} {
  lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_west south $edge_keep [expr {$west_width - 1.0}]
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach tile [list $column [expr {$column + 4}]] {
    for {set chain [expr {$tile * $tile_chains}]} {$chain < ($tile + 1) * $tile_chains} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set left [expr {$west_width + $column * $column_pitch}]
  spread_pins $names south $left [expr {$left + $tile_width}]
}

save_stage $design floorplan
