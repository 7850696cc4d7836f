#==============================================================================
# common.tcl   Platform, wire values and shared floorplan settings
#==============================================================================

#------------------------------------------------------------------------------
# Run settings
#------------------------------------------------------------------------------
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir      [file dirname [file normalize [info script]]]
source [file join $flow_dir .. tools layout_hooks.tcl]
set build_root    [env_or LAYOUT_BUILD build]
set thread_count  [env_or THREADS 4]

#------------------------------------------------------------------------------
# Platform
#------------------------------------------------------------------------------
set platform_dir  [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set tap_cell      TAPCELL_ASAP7_75t_L
set tie_low_cell  TIELOx1_ASAP7_75t_L
set buffer_cell   BUFx4_ASAP7_75t_L
set site_name     asap7sc7p5t
set row_height    0.27

# Vt flavours by the tag of their cell names and the name of their Liberty
set vt_flavours   {L LVT SL SLVT}
set corner_tag(slow)     SS
set corner_tag(typical)  TT
set corner_tag(fast)     FF

#------------------------------------------------------------------------------
# Floorplan settings shared by both levels
#------------------------------------------------------------------------------
# The x grid is the least common multiple of the site width (0.054) and the
# M7 track pitch (0.064), so tile origins land on sites and M7 tracks at once.
set x_grid            1.728
set tile_utilization  0.64
set tile_outline      {96.768 99.090}
set tile_core_space   {1.08 0 0 0}
set tile_halo         1.08
set tap_distance      25.0

set channel_min       6.912
set channel_max       12.0

set region_planned(west)   24.0
set region_planned(east)   16.0
set region_planned(south)  16.0
set region_planned(north)  16.0

set bump_pitch        50.0
set bump_offset       25.0
set bump_pad          20.0
set outline_step      50.0

#------------------------------------------------------------------------------
# Power grid settings shared by both levels
#------------------------------------------------------------------------------
# The top's M7 straps repeat every m7_pitch from each tile's x origin, VDD at
# m7_vdd_offset and VSS half a pitch later. The tile's supply pins sit exactly
# on those crossings, so both levels read these values.
set m7_pitch          10.368
set m7_width          0.544
set m7_vdd_offset     2.592

set m6_pitch          5.4
set m6_width          0.288
set m6_spacing        0.096
set m6_offset         1.08

set m5_pitch          5.4
set m5_width          0.12
set m5_spacing        0.192
set m5_offset         1.08

set m8_pitch          5.0
set m8_width          1.5
set m9_pitch          5.0
set m9_width          1.5

#------------------------------------------------------------------------------
# Routing layers and scan
#------------------------------------------------------------------------------
set signal_layers(sched_tile)    M2-M6
set clock_layers(sched_tile)     M4-M6
set top_layer(sched_tile)        M6
set signal_layers(egress_sched)  M2-M7
set clock_layers(egress_sched)   M4-M7
set top_layer(egress_sched)      M7
set power_only_layers            {M8 M9}

set chain_max_flops   1200

#------------------------------------------------------------------------------
# Repair behind the clock tree
#------------------------------------------------------------------------------
# Hold is repaired to this many ps past the SDC's uncertainty, because flat
# timing of the whole block reads hold inside a tile a few ps worse.
set hold_margin       6

# With PRE_ROUTE_HOLD at 0 the tile leaves hold to the post-route repair
set pre_route_hold    [env_or PRE_ROUTE_HOLD 1]

#------------------------------------------------------------------------------
# Shared procedures
#------------------------------------------------------------------------------
proc level_dir {design} {
  set dir $::build_root/$design
  file mkdir $dir $dir/reports
  return $dir
}

proc cell_lefs {} {
  set lefs {}
  foreach {tag name} $::vt_flavours {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
}

# With scene set, the libraries belong to that timing corner alone.
proc read_platform_libs {corner {scene ""}} {
  set corner_tag $::corner_tag($corner)
  set lib_dir $::platform_dir/lib/NLDM
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach {tag name} $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene_option [lindex [glob $lib_dir/asap7sc7p5t_${group}_${name}_${corner_tag}_nldm_2*.lib.gz] 0]
    }
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_SEQ_${name}_${corner_tag}_nldm_220123.lib
  }
}

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values. Its clock estimate (51 ohm/um) is far above M5, where the
# tree is routed, so clock wires are estimated on M5 instead.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

# Repair may size the LVT scan flops that the swap puts in, so that a
# register with a wide fanout can be made stronger.
proc set_cell_limits {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* SDFH*_SL ICG*}]
}

# The platform bars every cell of fractional drive, the kit's LVT delay cells
# among them. Their pins are drawn as a BUFx2's, so hold repair alone takes
# them again, one delay cell in place of a string of buffers. Slew, setup and
# port repair keep to full buffers.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# With "unpadded", ends that meet the margin get no further delay.
proc repair_hold {{padding padded}} {
  set options [expr {$padding eq "unpadded" ? $::hold_repair_unpadded : {}}]
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  set_dont_use [get_lib_cells $::delay_cells]
}

# Cells added for hold, and delay cells that hold repair sized in place
proc count_hold_cells {} {
  set added 0
  set delay 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr added
    } elseif {[lsearch -exact $::delay_cells [[$inst getMaster] getName]] >= 0} {
      incr delay
    }
  }
  return [list $added $delay]
}

# The top times each tile by the view of the placed tile for the corner.
# From the clock tree on, the stages set tile_view to the routed tile's view,
# which holds the tile's own clock insertion delay.
set tile_view sched_tile

proc read_level_libs {design corner {scene ""}} {
  read_platform_libs $corner $scene
  if {$design eq "egress_sched"} {
    read_liberty {*}[expr {$scene eq "" ? {} : [list -corner $scene]}] [level_dir sched_tile]/${::tile_view}_$corner.lib
  }
}

# Several corners, such as {slow fast}, are timed together in one session.
proc load_stage {design stage corners sdc} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_level_libs $design $corner $corner
    }
  } else {
    read_level_libs $design $corners
  }
  read_db [level_dir $design]/$stage.odb
  set_thread_count $::thread_count
  set_wire_values
  set_routing_layers -signal $::signal_layers($design) -clock $::clock_layers($design)
  set_cell_limits
  if {$sdc ne ""} {
    read_sdc $sdc
  }
}

proc save_stage {design stage} {
  set dir [level_dir $design]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

#------------------------------------------------------------------------------
# Scan flop swap
#------------------------------------------------------------------------------
# The placer's own scan replacement crashes on this kit, so each DFFHQN flop
# is rebuilt as the SDFH of the same drive and Vt under the same name. SI is
# tied low until the chains are stitched after global placement.
proc swap_scan_flops {design} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set tie_net [odb::dbNet_create $block scan_tie_low]
  set tie     [odb::dbInst_create $block [$db findMaster $::tie_low_cell] scan_tie]
  [$tie findITerm L] connect $tie_net

  set swapped     0
  set area_before 0.0
  set area_after  0.0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
      continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net

    set area_before [expr {$area_before + [microns [$old_master getWidth]] * [microns [$old_master getHeight]]}]
    set area_after  [expr {$area_after + [microns [$new_master getWidth]] * [microns [$new_master getHeight]]}]
    incr swapped
  }

  set left_over {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left_over "[$inst getName] $name"
    }
  }

  set report [open [level_dir $design]/reports/scan_swap.txt w]
  puts $report [format "%-28s %10d"        "flops swapped"       $swapped]
  puts $report [format "%-28s %10.1f um2"  "flop area before"    $area_before]
  puts $report [format "%-28s %10.1f um2"  "flop area after"     $area_after]
  puts $report [format "%-28s %10.1f um2"  "added by scan"       [expr {$area_after - $area_before}]]
  puts $report [format "%-28s %10d"        "sequential cells left" [llength $left_over]]
  foreach line $left_over {
    puts $report "  $line"
  }
  close $report
  puts "scan swap: $swapped flops, [llength $left_over] sequential cells left unscanned"
}

#------------------------------------------------------------------------------
# Scan chains by location
#------------------------------------------------------------------------------
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Orders one chain's flops up the west half of its stripe and down the east
# half, so that it starts and ends near the south edge where its ports are.
proc order_chain {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [inst_center $flop] 0] [lindex [inst_center $flop] 1]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set chain [lmap entry [concat $west $east] {lindex $entry 0}]

  # A chain must not end on the first stage of a synchronizer.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match -nocase *sync* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index < [llength $chain] - 1} {
    set last  [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $last]]
  }
  return $chain
}

proc drive_port {port_name net} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set port   [port_net $port_name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::buffer_cell] [string trim [regsub -all {\W+} $port_name _] _]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Cells left driving nothing once the chains replace the tie-offs of the scan
# outputs are removed, over as many rounds as the tie-off had stages.
proc remove_dangling_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set outputs {}
      set loads   0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend outputs $net
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# Stitches one group of flops into chains between the given scan ports. The
# flops are cut into stripes of equal count from west to east.
proc stitch_chains {flops chain_ports} {
  set chain_count [llength $chain_ports]
  set flop_count  [llength $flops]
  set by_x  [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [inst_center $flop] 0]}]]
  set start 0
  set lengths {}
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set end   [expr {($chain_index + 1) * $flop_count / $chain_count}]
    set chain [order_chain [lmap entry [lrange $by_x $start [expr {$end - 1}]] {lindex $entry 0}]]
    set start $end
    lassign [lindex $chain_ports $chain_index] in_port out_port

    set previous [port_net $in_port]
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $flop QN]
    }
    drive_port $out_port $previous
    lappend lengths [llength $chain]
  }
  return $lengths
}

#------------------------------------------------------------------------------
# Scan chains in the order of the clock tree
#------------------------------------------------------------------------------
# A hop between two flops on one leaf net of the tree meets hold with no
# delay, and a hop between the leaves of one clock gate shares nearly all its
# clock path. Once the tree is built, each chain is therefore stitched again
# leaf by leaf and gate by gate, so that only the few hops between gates rest
# on the tree's skew.

proc clock_driver_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
      return ""
    }
  }
  return ""
}

# The net at the head of the buffer tree above a clock pin: a clock gate's
# output, or the clock port's net
proc clock_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set above [clock_driver_net $net]
    if {$above eq "" || $above eq "NULL"} {
      return $net
    }
    set net $above
  }
  error "clock tree above [$net getName] is deeper than 64 levels"
}

# The net that each chain's first SI takes: the port's net, or the output of
# the port buffer behind it
proc chain_head_net {port_name} {
  set net [port_net $port_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Flops of one leaf in nearest-neighbour order from a start point
proc order_leaf {flops x y} {
  set left  $flops
  set order {}
  while {[llength $left]} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      lassign [inst_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $left $best_index]
    lappend order $flop
    lassign [inst_center $flop] x y
    set left [lreplace $left $best_index $best_index]
  }
  return $order
}

proc centroid {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Orders one chain's flops. Each clock root's part of the chain is visited
# whole, and in it each leaf whole, the nearest leaf next. The parts west of
# the chain's middle are visited going north and the others going south, so
# that the chain starts and ends near the south edge.
proc order_chain_by_clock {flops} {
  set by_root {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend by_root [[clock_root_net $leaf] getName] $flop
  }

  # A select stage's gate spans the whole chain, so its part is cut into
  # bands across the chain, or the chain would run back south after it.
  set parts {}
  dict for {root members} $by_root {
    set ys [lmap flop $members {lindex [inst_center $flop] 1}]
    if {[microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] <= $::chain_band} {
      dict set parts $root $members
      continue
    }
    foreach flop $members {
      set leaf_y [lindex [centroid [dict get $::leaf_members [[[$flop findITerm CLK] getNet] getName]]] 1]
      dict lappend parts "$root [expr {int([microns $leaf_y] / $::chain_band)}]" $flop
    }
  }
  set middle [lindex [centroid $flops] 0]
  set north {}
  set south {}
  dict for {root members} $parts {
    lassign [centroid $members] x y
    if {$x < $middle} {
      lappend north [list $members $y]
    } else {
      lappend south [list $members $y]
    }
  }
  set ordered_parts [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]]

  set chain {}
  set x [lindex [centroid $flops] 0]
  set y 0
  foreach part $ordered_parts {
    set members [lindex $part 0]
    set leaves {}
    foreach flop $members {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set left [dict values $leaves]
    while {[llength $left]} {
      set best_index 0
      set best_distance Inf
      set index 0
      foreach leaf_flops $left {
        foreach flop $leaf_flops {
          lassign [inst_center $flop] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best_index $index
          }
        }
        incr index
      }
      set ordered [order_leaf [lindex $left $best_index] $x $y]
      lappend chain {*}$ordered
      lassign [inst_center [lindex $ordered end]] x y
      set left [lreplace $left $best_index $best_index]
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match -nocase *sync* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index < [llength $chain] - 1} {
    set last  [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $last]]
  }
  return $chain
}

# Stitches the flops again into the same number of chains, of the same
# lengths as before. Flops go to chains by the x position of their leaf, so
# that a leaf is cut only where a chain ends. The port buffers of the scan
# outputs stay and take the new last flops.
set chain_band 20.0

proc restitch_chains_by_clock {flops chain_ports} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ::leaf_members $leaves
  set by_leaf {}
  dict for {leaf leaf_flops} $leaves {
    set leaf_x [lindex [centroid $leaf_flops] 0]
    foreach flop [lsort -integer -index 1 [lmap flop $leaf_flops {list $flop [lindex [inst_center $flop] 0]}]] {
      lappend by_leaf [list [lindex $flop 0] $leaf_x]
    }
  }
  set by_leaf [lsort -real -index 1 $by_leaf]

  set chain_count [llength $chain_ports]
  set flop_count  [llength $by_leaf]
  set start 0
  set lengths {}
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set end   [expr {($chain_index + 1) * $flop_count / $chain_count}]
    set chain [order_chain_by_clock [lmap entry [lrange $by_leaf $start [expr {$end - 1}]] {lindex $entry 0}]]
    set start $end
    lassign [lindex $chain_ports $chain_index] in_port out_port

    set previous [chain_head_net $in_port]
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $flop QN]
    }

    set out_buffer [[ord::get_db_block] findInst [string trim [regsub -all {\W+} $out_port _] _]_buffer]
    if {$out_buffer eq "NULL"} {
      error "no port buffer in front of $out_port"
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    set box [[lindex $chain end] getBBox]
    $out_buffer setLocation [$box xMin] [$box yMin]
    lappend lengths [llength $chain]
  }
  return $lengths
}

# Scan port pairs of the chains, scan_in[i] with scan_out[i]
proc scan_port_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend pairs [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
  return $pairs
}

# Hops between flops on different leaves, and on different clock roots
proc count_scan_crossings {} {
  set leaves  0
  set roots   0
  set hops    0
  set longest 0.0
  set long    0
  foreach flop [scan_flops] {
    set net [[$flop findITerm SI] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "QN"} {
        continue
      }
      set launch_leaf  [[[$iterm getInst] findITerm CLK] getNet]
      set capture_leaf [[$flop findITerm CLK] getNet]
      incr hops
      lassign [inst_center [$iterm getInst]] x0 y0
      lassign [inst_center $flop] x1 y1
      set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      set longest [expr {max($longest, $length)}]
      if {$length > $::chain_band} {
        incr long
      }
      if {$launch_leaf ne $capture_leaf} {
        incr leaves
        if {[clock_root_net $launch_leaf] ne [clock_root_net $capture_leaf]} {
          incr roots
        }
      }
    }
  }
  return [list $hops $leaves $roots [format %.1f $longest] $long]
}

proc write_chain_report {design groups} {
  set report [open [level_dir $design]/reports/scan_chains.txt w]
  puts $report [format "%-12s %-16s %-16s %8s" group input output flops]
  foreach {group ports lengths} $groups {
    foreach pair $ports length $lengths {
      puts $report [format "%-12s %-16s %-16s %8d" $group {*}$pair $length]
    }
  }
  close $report
}

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
# Sign-off wants a buffer behind every input, also in front of a register,
# and repair adds none where an input drives a few cells. Names are kept
# free of brackets, which the netlist and the SPEF escape apart.
proc buffer_bare_inputs {} {
  set block       [ord::get_db_block]
  set core        [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $::row_height])}]
    set name [string trim [regsub -all {\W+} [$bterm getName] _] _]
    insert_buffer -buffer_cell $::buffer_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    puts "port buffer: [$bterm getName]"
  }
}

# A timing view times each input's setup with every output at its largest
# load. An output whose driver also feeds logic inside the level would slow
# that logic in the view alone, so each such output gets a buffer of its
# own beside its pin, and its net is kept out of repair.
proc buffer_shared_outputs {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set base   [string trim [regsub -all {\W+} [$bterm getName] _] _]
    set inside [odb::dbNet_create $block ${base}_inside]
    $driver disconnect
    $driver connect $inside
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] ${base}_output_buffer]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $::row_height])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set_dont_touch [get_nets [$net getName]]
    puts "output buffer: [$bterm getName], [llength $loads] loads inside moved off the port's net"
    incr count
  }
  return $count
}

# Behind the clock tree the port delays count from the mean clock arrival at
# the registers, which moves with every change of the wires. The SDC is read
# again then, after the parasitics are estimated.
proc read_clocked_sdc {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Detailed routing and repair on routed wires
#------------------------------------------------------------------------------
proc route_in_detail {design drc_report} {
  detailed_route \
    -bottom_routing_layer [lindex [split $::signal_layers($design) -] 0] \
    -top_routing_layer    $::top_layer($design) \
    -output_drc           $drc_report \
    -verbose 1
  puts "router violations: [count_markers $drc_report]"
}

# On the same routed tile and rules, the router's own extraction gave 12.5%
# more wire capacitance than the sign-off's and 43% of its resistance, and
# its timer read the tile's setup 9 ps short. The wires are extracted by
# OpenROAD from a DEF of the routed level instead, as the sign-off does, in
# a session started with EXTRACT_SESSION. A level with tiles needs the
# tile's LEF.
proc write_extraction {dir stage} {
  set command [env_or EXTRACT_SESSION ""]
  if {$command eq ""} {
    error "EXTRACT_SESSION names no command to start an extraction"
  }
  set def $dir/$stage.extract.def
  write_def $def
  set lefs [expr {[file exists $dir/../sched_tile/sched_tile.lef] && [file tail $dir] ne "sched_tile" \
    ? [list [file normalize $dir/../sched_tile/sched_tile.lef]] : {}}]
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $dir/$stage.spef
  set ::env(EXTRACT_LEFS) $lefs
  set log $dir/logs/${stage}_extract.log
  file mkdir [file dirname $log]
  if {[catch {exec {*}$command $::flow_dir/extract.tcl > $log 2>@1} message]} {
    error "extraction of $stage failed, see $log: $message"
  }
  unset ::env(EXTRACT_DEF) ::env(EXTRACT_SPEF) ::env(EXTRACT_LEFS)
  file delete $def
  if {![file exists $dir/$stage.spef]} {
    error "extraction of $stage wrote no $dir/$stage.spef"
  }
}

# The timer takes the extracted wires by way of a SPEF file. The SDC is read
# again on them, since the port delays follow the mean clock arrival.
proc extract_wires {dir sdc stage} {
  write_extraction $dir $stage
  read_spef $dir/$stage.spef
  read_clocked_sdc $sdc
}

# Slew, capacitance and fanout violators, counted from the timer's report
proc count_limit_violators {report_file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
  set file [open $report_file r]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Master and place of every cell, to find what a repair has changed
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# The wires of every net on a new, resized or moved cell are removed, so that
# the next global and detailed routing route these nets again.
proc unroute_changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot [$inst getName]] && [dict get $snapshot [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

#------------------------------------------------------------------------------
# Stage reports
#------------------------------------------------------------------------------
proc seconds_to_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc count_markers {drc_report} {
  set file [open $drc_report r]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Setup and hold of each corner on one line each, also printed for the log.
proc report_corner_slack {design stage} {
  set report [open [level_dir $design]/reports/${stage}_slack.txt w]
  puts $report [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set line [format "%-8s %12s %12s %12s %12s" [$scene name] \
      [seconds_to_ps [sta::worst_slack_scene $scene max]] \
      [seconds_to_ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [seconds_to_ps [sta::worst_slack_scene $scene min]] \
      [seconds_to_ps [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $report $line
    puts "slack $stage $line"
  }
  close $report
}

# Arrival of the rising clock edge at one pin and corner, midway between its
# early and late value, so that the derates do not count as skew.
proc clock_pin_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc write_arrivals {design stage corner what arrivals} {
  set count [llength $arrivals]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]

  set report [open [level_dir $design]/reports/${stage}_[string map {" " _} $what].txt w]
  puts $report [format "%-26s %10s"       "corner"           $corner]
  puts $report [format "%-26s %10d"       $what              $count]
  puts $report [format "%-26s %10.1f ps"  "least arrival"    $least]
  puts $report [format "%-26s %10.1f ps"  "mean arrival"     $mean]
  puts $report [format "%-26s %10.1f ps"  "greatest arrival" $most]
  puts $report [format "%-26s %10.1f ps"  "spread"           [expr {$most - $least}]]
  close $report
  puts [format "%s %s %s: arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $what $stage $corner $least $most $mean [expr {$most - $least}]]
}

proc report_clock_arrivals {design stage corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  write_arrivals $design $stage $corner "clock" $arrivals
}

proc report_tile_pin_arrivals {design stage corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [clock_pin_arrival [get_pins [$inst getName]/clk] $corner]
      lappend arrivals $arrival
      puts [format "tile clock pin %s: %.1f ps" [$inst getName] $arrival]
    }
  }
  write_arrivals $design $stage $corner "tile clock pins" $arrivals
}
