#==============================================================================
# floorplan_check.tcl   Floorplan and scan targets of a placed level
#==============================================================================
# Run by the router on a placed DEF, with CHECK_DESIGN and CHECK_DEF set.
# Prints one line a rule and exits 1 if any rule fails.

source [file join [file dirname [info script]] .. flow common.tcl]

set design   [env_or CHECK_DESIGN sched_tile]
set def_file [env_or CHECK_DEF [level_dir $design]/placed.def]

read_platform_lefs
if {$design eq "egress_sched"} {
  read_lef [level_dir sched_tile]/sched_tile.lef
}
read_def $def_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc rule {passed name detail} {
  if {$passed} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 1e-3}]
}

proc multiple_of {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-4}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc bterm_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  return [box_um [[lindex $pins 0] getBBox]]
}

# Edge that a pin touches: south, north, west, east or none
proc pin_edge {bterm} {
  set box [bterm_box $bterm]
  if {$box eq {}} {
    return none
  }
  lassign $box left bottom right top
  lassign [box_um [[ord::get_db_block] getDieArea]] die_left die_bottom die_right die_top
  if {[near $bottom $die_bottom]} { return south }
  if {[near $top $die_top]}       { return north }
  if {[near $left $die_left]}     { return west }
  if {[near $right $die_right]}   { return east }
  return none
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

lassign [box_um $die]  die_left die_bottom die_right die_top
lassign [box_um $core] core_left core_bottom core_right core_top
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

#------------------------------------------------------------------------------
# Flow settings
#------------------------------------------------------------------------------
rule [near $tile_utilization 0.64] "setting: tile utilization" "$tile_utilization"
rule [expr {$channel_min > 0 && $channel_max <= 12.0 && $channel_min <= $channel_max}] \
  "setting: channel range" "$channel_min to $channel_max um"
rule [expr {$chain_max_flops <= 1200}] "setting: chain length" "$chain_max_flops flops"
rule [expr {[near $bump_pitch 50] && [near $bump_offset 25] && [near $bump_pad 20] && [near $outline_step 50]}] \
  "setting: bump lattice" "pitch $bump_pitch, first $bump_offset, pad $bump_pad um"
foreach {level top} {sched_tile M6 egress_sched M7} {
  set highest [lindex [split $signal_layers($level) -] 1]
  set clock   [lindex [split $clock_layers($level) -] 1]
  rule [expr {$highest eq $top && $clock eq $top && $top_layer($level) eq $top}] \
    "setting: $level layers" "signal $signal_layers($level), clock $clock_layers($level)"
}
rule [expr {[lsort $power_only_layers] eq {M8 M9}}] "setting: power-only layers" "$power_only_layers"

#------------------------------------------------------------------------------
# Utilization
#------------------------------------------------------------------------------
# The placed design carries the scan flops and the repair buffers, so its
# utilization must lie from the start value up to a few points above it.
set cell_area  0.0
set flop_count 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
  }
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [box_um [$inst getBBox]]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] left bottom right top
  set free_area [expr {$free_area + ($right - $left) * ($top - $bottom)}]
  foreach box $blocks {
    lassign $box b_left b_bottom b_right b_top
    set overlap_x [expr {min($right, $b_right) - max($left, $b_left)}]
    set overlap_y [expr {min($top, $b_top) - max($bottom, $b_bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free_area [expr {$free_area - $overlap_x * $overlap_y}]
    }
  }
}
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0}]
if {$design eq "sched_tile"} {
  set start [expr {100.0 * $tile_utilization}]
  rule [expr {$utilization >= $start - 1.0 && $utilization <= $start + 8.0}] \
    "utilization" [format "%.1f %% of the rows, start %.0f %%" $utilization $start]
} else {
  rule [expr {$utilization > 0 && $utilization <= 70.0}] \
    "utilization" [format "%.1f %% of the rows outside the tiles" $utilization]
}
rule [expr {[llength $plain_flops] == 0}] "all flops scanned" \
  "[llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
set top_level   [layer_index $top_layer($design)]
set high_pins   {}
foreach bterm [signal_bterms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
rule [expr {[llength $high_pins] == 0}] "signal pins up to $top_layer($design)" \
  "[llength $high_pins] above [lrange $high_pins 0 2]"

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
rule [expr {[llength $high_wires] == 0}] "signal wires up to $top_layer($design)" \
  "[llength $high_wires] nets above [lrange $high_wires 0 2]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) >= [dbu 1.0]} {
        set name [[$box getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
if {$design eq "sched_tile"} {
  set allowed {M1 M2 M5 M6}
} else {
  set allowed {M1 M2 M5 M6 M7 M8 M9}
}
set stray {}
foreach name $supply_layers {
  if {$name ni $allowed} {
    lappend stray $name
  }
}
rule [expr {[llength $stray] == 0 && [llength $supply_layers] > 0}] "supply layers" \
  "grid on [join $supply_layers ,], allowed [join $allowed ,]"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# A chain is traced from its scan input through SI pins and QN outputs,
# passing buffers and inverters that repair may have put in between. Inputs
# that lead into a tile belong to the tile's own chains.
proc chain_step {net} {
  set flops  {}
  set blocks 0
  set ports  {}
  set nets   [list $net]
  set seen   {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$master isBlock]} {
        incr blocks
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $blocks $ports]
}

set chain_lengths {}
set broken   {}
set stitched 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lassign [chain_step [[$block findBTerm "scan_in\[$index\]"] getNet]] next blocks ports
  if {$blocks > 0} {
    continue
  }
  set length 0
  while {[llength $next] == 1 && $length <= $flop_count} {
    incr length
    lassign [chain_step [[[lindex $next 0] findITerm QN] getNet]] next blocks ports
  }
  if {[llength $next] != 0 || "scan_out\[$index\]" ni $ports} {
    lappend broken "scan_in\[$index\] after $length flops"
  }
  lappend chain_lengths $length
  incr stitched $length
}

set longest  [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
set shortest [expr {[llength $chain_lengths] ? [tcl::mathfunc::min {*}$chain_lengths] : 0}]
rule [expr {[llength $broken] == 0 && [llength $chain_lengths] > 0}] "chains traced" \
  "[llength $chain_lengths] chains [lrange $broken 0 2]"
rule [expr {$stitched == $flop_count}] "every scan flop on a chain" "$stitched of $flop_count"
rule [expr {$longest <= $chain_max_flops}] "chain length" "longest $longest, limit $chain_max_flops"
if {$design eq "sched_tile"} {
  rule [expr {$longest - $shortest <= 1}] "chains balanced" "$shortest to $longest flops"
}

#------------------------------------------------------------------------------
# Tile outline, pins and supply pins
#------------------------------------------------------------------------------
proc tile_rules {} {
  upvar #0 die_width die_width die_height die_height core_bottom core_bottom block block
  upvar #0 x_grid x_grid m7_pitch m7_pitch m7_width m7_width m7_vdd_offset m7_vdd_offset
  upvar #0 channel_min channel_min channel_max channel_max

  set aspect [expr {$die_height / $die_width}]
  rule [expr {$aspect >= 0.85 && $aspect <= 1.15}] "tile near square" \
    [format "%.3f x %.3f um, height over width %.2f" $die_width $die_height $aspect]

  set fits 0
  for {set pitches 1} {$pitches * $m7_pitch <= $die_width + $channel_max + 1e-6} {incr pitches} {
    set channel [expr {$pitches * $m7_pitch - $die_width}]
    if {$channel >= $channel_min - 1e-6 && $channel <= $channel_max + 1e-6} {
      set fits 1
    }
  }
  rule [expr {$fits && [multiple_of $die_width $x_grid]}] "tile width on M7 grid" \
    [format "%.3f um, M7 pitch %.3f um" $die_width $m7_pitch]

  # Every signal pin and the clock on the south edge, grouped by function
  set off_edge {}
  set group_names {enq ts ring clk deq scan}
  foreach group $group_names {
    set low($group)  1e9
    set high($group) -1e9
  }
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    if {[pin_edge $bterm] ne "south"} {
      lappend off_edge $name
      continue
    }
    lassign [bterm_box $bterm] left bottom right top
    set x [expr {($left + $right) / 2}]
    foreach group $group_names {
      if {[string match ${group}* $name]} {
        set low($group)  [expr {min($low($group), $x)}]
        set high($group) [expr {max($high($group), $x)}]
      }
    }
  }
  rule [expr {[llength $off_edge] == 0}] "tile pins on south edge" \
    "[llength $off_edge] elsewhere [lrange $off_edge 0 2]"
  set ordered 1
  foreach {first second} {enq ts ts ring ring clk clk deq deq scan} {
    if {$high($first) >= $low($second)} {
      set ordered 0
    }
  }
  set middle [expr {abs($low(clk) - $die_width / 2) <= 0.05 * $die_width}]
  rule [expr {$ordered && $middle}] "tile pin order" \
    [format "enq, ts, ring, clk at %.2f um, deq, scan" $low(clk)]

  # Supply pins only where the top's M7 straps cross
  set misplaced 0
  set count 0
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      incr misplaced
      continue
    }
    set offset [expr {$net_name eq "VDD" ? $m7_vdd_offset : $m7_vdd_offset + $m7_pitch / 2}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] left bottom right top
        set centre [expr {($left + $right) / 2 - $offset}]
        incr count
        if {[[$box getTechLayer] getName] ne "M6" || $right - $left > $m7_width + 1e-3
            || ![multiple_of $centre $m7_pitch]} {
          incr misplaced
        }
      }
    }
  }
  rule [expr {$misplaced == 0 && $count > 0}] "supply pins at M7 crossings" \
    "$count M6 pins, $misplaced off the crossings"

  set outside 0
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$bottom < $core_bottom - 1e-3} {
      incr outside
    }
  }
  rule [expr {$outside == 0}] "pin strip free of cells" "$outside cells below the core"
}

#------------------------------------------------------------------------------
# Block outline, tiles, channels and pins
#------------------------------------------------------------------------------
proc top_rules {} {
  upvar #0 die_left die_left die_bottom die_bottom die_right die_right die_top die_top
  upvar #0 die_width die_width die_height die_height block block
  upvar #0 bump_pitch bump_pitch bump_offset bump_offset bump_pad bump_pad outline_step outline_step
  upvar #0 m7_pitch m7_pitch channel_max channel_max region_planned region_planned

  rule [expr {[multiple_of $die_width $outline_step] && [multiple_of $die_height $outline_step]}] \
    "outline in 50 um steps" [format "%.3f x %.3f um" $die_width $die_height]
  rule [expr {[multiple_of $die_left $bump_pitch] && [multiple_of $die_bottom $bump_pitch]}] \
    "corner on bump lattice" [format "lower left at %.3f, %.3f um" $die_left $die_bottom]
  set pads 0
  set cut  0
  for {set x [expr {$bump_offset}]} {$x < $die_right + $bump_pitch} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_offset}]} {$y < $die_top + $bump_pitch} {set y [expr {$y + $bump_pitch}]} {
      set half [expr {$bump_pad / 2}]
      if {$x - $half >= $die_right || $y - $half >= $die_top} {
        continue
      }
      incr pads
      if {$x - $half < $die_left || $x + $half > $die_right || $y - $half < $die_bottom || $y + $half > $die_top} {
        incr cut
      }
    }
  }
  rule [expr {$cut == 0}] "bump pads inside" "$pads pads, $cut cut by the outline"

  # Tile array
  set wrong {}
  for {set index 0} {$index < 8} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
      lappend wrong "u_tile_$index missing"
      continue
    }
    set expected [expr {$index / 4 == 0 ? "R0" : "MX"}]
    if {[$tile getOrient] ne $expected || [$tile getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "u_tile_$index [$tile getOrient] [$tile getPlacementStatus]"
    }
    set box($index) [box_um [$tile getBBox]]
  }
  rule [expr {[llength $wrong] == 0}] "tile orientation" "south row R0, north row MX [lrange $wrong 0 2]"
  if {[llength $wrong] > 0} {
    return
  }

  set order 1
  set gaps  {}
  set pitch_ok 1
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
      set west [expr {4 * $row + $column}]
      set east [expr {$west + 1}]
      set gap [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
      lappend gaps $gap
      if {$gap <= 0} {
        set order 0
      }
      set pitch [expr {[lindex $box($east) 0] - [lindex $box($west) 0]}]
      if {![multiple_of $pitch $m7_pitch]} {
        set pitch_ok 0
      }
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    set gap [expr {[lindex $box([expr {$column + 4}]) 1] - [lindex $box($column) 3]}]
    lappend gaps $gap
    if {$gap <= 0} {
      set order 0
    }
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  rule [expr {$order}] "tile rows and columns" "tile i in row i / 4, column i % 4"
  rule [expr {$widest <= $channel_max + 1e-3}] "channel widths" \
    [format "%.3f to %.3f um, limit %.1f um" [tcl::mathfunc::min {*}$gaps] $widest $channel_max]
  rule [expr {$pitch_ok}] "tile pitch on M7 grid" [format "M7 pitch %.3f um" $m7_pitch]

  set west_width   [expr {[lindex $box(0) 0] - $die_left}]
  set east_width   [expr {$die_right - [lindex $box(3) 2]}]
  set south_height [expr {[lindex $box(0) 1] - $die_bottom}]
  set north_height [expr {$die_top - [lindex $box(4) 3]}]
  rule [expr {$west_width >= $region_planned(west) - 1e-3 && $east_width >= $region_planned(east) - 1e-3
              && $south_height >= $region_planned(south) - 1e-3 && $north_height >= $region_planned(north) - 1e-3}] \
    "regions" [format "west %.1f, east %.1f, south %.1f, north %.1f um" $west_width $east_width $south_height $north_height]

  # Keep-outs: channels blocked for logic, no cell against a tile
  set array_left   [lindex $box(0) 0]
  set array_right  [lindex $box(3) 2]
  set array_bottom [lindex $box(0) 1]
  set array_top    [lindex $box(4) 3]
  set channels {}
  for {set column 0} {$column < 3} {incr column} {
    lappend channels [list [lindex $box($column) 2] $array_bottom [lindex $box([expr {$column + 1}]) 0] $array_top]
  }
  lappend channels [list $array_left [lindex $box(0) 3] $array_right [lindex $box(4) 1]]
  set open_channels 0
  foreach channel $channels {
    lassign $channel left bottom right top
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] b_left b_bottom b_right b_top
      if {$b_left <= $left + 1e-3 && $b_right >= $right - 1e-3 && $b_bottom <= $bottom + 1e-3 && $b_top >= $top - 1e-3} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open_channels
    }
  }
  rule [expr {$open_channels == 0}] "channels blocked for logic" "$open_channels of [llength $channels] open"

  set in_channels {}
  set against_tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach channel $channels {
      lassign $channel c_left c_bottom c_right c_top
      if {$left < $c_right && $right > $c_left && $bottom < $c_top && $top > $c_bottom
          && ![regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} {
        lappend in_channels [$inst getName]
      }
    }
    for {set index 0} {$index < 8} {incr index} {
      lassign $box($index) t_left t_bottom t_right t_top
      if {$left < $t_right && $right > $t_left && $bottom < $t_top && $top > $t_bottom} {
        lappend against_tiles [$inst getName]
      }
    }
  }
  rule [expr {[llength $in_channels] == 0}] "channels free of logic" \
    "[llength $in_channels] logic cells [lrange $in_channels 0 2]"
  rule [expr {[llength $against_tiles] == 0}] "no cell over a tile" \
    "[llength $against_tiles] cells [lrange $against_tiles 0 2]"

  # Pins on their planned edges
  set middle [expr {($die_bottom + $die_top) / 2}]
  set misplaced {}
  set south_end {}
  set north_end {}
  foreach link {0 1 2 3 4 5 6 7} {
    set enq_low($link)  1e9
    set enq_high($link) -1e9
    set deq_low($link)  1e9
    set deq_high($link) -1e9
  }
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    lassign [bterm_box $bterm] left bottom right top
    set y [expr {($bottom + $top) / 2}]
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    if {[regexp {^(clk|rst_n|ring_clk|ring_rst_n|ts_now|ring_in_)} $name]} {
      lappend south_end $y
      set want west
    } elseif {[string match ring_out_* $name]} {
      lappend north_end $y
      set want west
    } elseif {[string match enq_* $name]} {
      set link [expr {$name eq "enq_data\[$bit\]" ? $bit / 44 : $bit}]
      set enq_low($link)  [expr {min($enq_low($link), $y)}]
      set enq_high($link) [expr {max($enq_high($link), $y)}]
      set want west
    } elseif {[string match deq_* $name]} {
      set link [expr {$name eq "deq_tag\[$bit\]" ? $bit / 12 : $bit}]
      set deq_low($link)  [expr {min($deq_low($link), $y)}]
      set deq_high($link) [expr {max($deq_high($link), $y)}]
      set want east
    } elseif {[string match scan_* $name]} {
      set want south
    } else {
      set want none
    }
    if {$edge ne $want} {
      lappend misplaced "$name $edge"
    }
  }
  rule [expr {[llength $misplaced] == 0}] "pins on planned edges" \
    "[llength $misplaced] elsewhere [lrange $misplaced 0 2]"

  set links_ok 1
  foreach link {0 1 2 3 4 5 6 7} {
    set lower [expr {$link < 4}]
    foreach side {enq deq} {
      upvar 0 ${side}_low low ${side}_high high
      if {($lower && $high($link) >= $middle) || (!$lower && $low($link) <= $middle)} {
        set links_ok 0
      }
      if {$link < 7 && $high($link) >= $low([expr {$link + 1}])} {
        set links_ok 0
      }
    }
  }
  rule [expr {$links_ok}] "links in order by halves" "links 0 to 3 lower half, 4 to 7 upper half"
  set ends_ok [expr {[tcl::mathfunc::max {*}$south_end] < $enq_low(0) && [tcl::mathfunc::min {*}$north_end] > $enq_high(7)}]
  rule [expr {$ends_ok}] "west edge ends" "clocks, resets, time stamp and ring in at the south end, ring out at the north end"
}

if {$design eq "sched_tile"} {
  tile_rules
} else {
  top_rules
}

puts "floorplan check of $design: $failures rules failed"
if {$failures > 0} {
  exit 1
}
exit 0
