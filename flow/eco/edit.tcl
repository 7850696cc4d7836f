#==============================================================================
# edit.tcl   Netlist edits, scan and local repair of a layout change
#==============================================================================

set new_cells     {}
set touched_nets  {}
set old_d_nets    {}
set after_flops   {}
set eco_count     0

proc eco_name {kind} {
  incr ::eco_count
  return eco_${kind}_$::eco_count
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc sta_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
}

#------------------------------------------------------------------------------
# Cone copy
#------------------------------------------------------------------------------
proc read_cone {file} {
  set ::cone_registers {}
  set ::cone_cells {}
  set ::cone_connections {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch [lindex $line 0] {
      register { lappend ::cone_registers [lrange $line 1 2] }
      cell     { lappend ::cone_cells [lrange $line 1 2] }
      connect  { lappend ::cone_connections [lrange $line 1 3] }
      default  { error "unreadable line in $file: $line" }
    }
  }
  close $channel
  if {[llength $::cone_registers] == 0} {
    error "$file names no register"
  }
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# A register of the cone that the start database lacks is built as the SDFH
# scan flop of the same drive and Vt, as the scan swap does.
proc copy_cone {} {
  set block [ord::get_db_block]
  set new_registers {}
  set changed_registers {}
  foreach entry $::cone_registers {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "new register $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
      lappend ::new_cells $inst
      lappend new_registers $inst
    } else {
      lappend changed_registers $inst
    }
    set instances($name) $inst
  }

  foreach entry $::cone_cells {
    lassign $entry name master
    set inst [odb::dbInst_create $block [find_master $master] [eco_name cell]]
    lappend ::new_cells $inst
    set instances($name) $inst
  }

  set nets {}
  foreach entry $::cone_connections {
    lassign $entry name pin key
    if {![info exists instances($name)]} {
      error "cone connection names unknown cell $name"
    }
    if {![dict exists $nets $key]} {
      switch [lindex $key 0] {
        net {
          dict set nets $key [odb::dbNet_create $block [eco_name net]]
        }
        leaf {
          set driver [$block findInst [lindex $key 1]]
          if {$driver eq "NULL"} {
            error "cone leaf [lindex $key 1] is not in the start database"
          }
          dict set nets $key [output_net $driver [lindex $key 2]]
        }
        default {
          error "unknown net key $key"
        }
      }
    }
    set inst $instances($name)
    if {$pin eq "D" && [lsearch -exact $changed_registers $inst] >= 0} {
      lappend ::old_d_nets [[$inst findITerm D] getNet]
    }
    connect_pin $inst $pin [dict get $nets $key]
  }
  return [list $new_registers $changed_registers]
}

# Gates left driving nothing are removed, back along their inputs, starting
# from the old data inputs of the changed registers.
proc sweep_dead_cells {} {
  set block   [ord::get_db_block]
  set work    {}
  set removed {}
  foreach net $::old_d_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
  while {[llength $work]} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs {}
    set inputs  {}
    set loads   0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      } else {
        lappend inputs $net
      }
    }
    if {[llength $outputs] == 0 || $loads > 0} {
      continue
    }
    foreach net $inputs {
      touch $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend work [[$iterm getInst] getName]
        }
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    lappend removed $name
  }
  return $removed
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells that it
# connects to, new cells that connect only to new cells at their mean.
proc seed_new_cells {} {
  set new_names [lmap inst $::new_cells {$inst getName}]
  set placed {}
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $::new_cells {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst} {
            continue
          }
          if {[lsearch -exact $new_names $name] < 0 || [dict exists $placed $name]} {
            lassign [inst_center $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $::new_cells {
    if {![dict exists $placed [$inst getName]]} {
      error "new cell [$inst getName] connects to no placed cell"
    }
  }
}

# Only the new cells are legalized. Every other cell is locked meanwhile and
# given back its own status after.
proc legalize_new_cells {} {
  set new_names [lmap inst $::new_cells {$inst getName}]
  set held {}
  set before [cell_snapshot]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] >= 0 || ![$inst isPlaced]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lsearch -exact $new_names $name] < 0} {
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
      }
    }
  }
  if {$moved} {
    error "legalization moved $moved cells of the start database"
  }
}

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------
# The leaf of the nearest flop whose tree starts at the clock port, so that
# the new flop is clocked like the ring node's other registers, behind no
# clock gate.
proc nearest_free_leaf {register} {
  set clock_net [port_net clk]
  set new_names [lmap inst $::new_cells {$inst getName}]
  lassign [inst_center $register] x y
  set roots {}
  set best ""
  set best_distance Inf
  foreach flop [scan_flops] {
    if {[lsearch -exact $new_names [$flop getName]] >= 0} {
      continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $roots $leaf_name]} {
      dict set roots $leaf_name [expr {[clock_root_net $leaf] eq $clock_net}]
    }
    if {![dict get $roots $leaf_name]} {
      continue
    }
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf of the clock port's tree"
  }
  return $best
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# The flop or scan input in front of each flop's SI, through the port buffer
# and any buffers, inverters and delay cells of the hop. Timing repair can
# leave an inverter pair on a hop.
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "SI of [$flop getName] is driven through $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "SI of [$flop getName] lies behind more than 16 buffers"
}

# Chains as lists of flop names, in the order of the scan port pairs
proc scan_chains {} {
  set next {}
  foreach flop [scan_flops] {
    set source [scan_source $flop]
    if {$source eq ""} {
      continue
    }
    if {[dict exists $next $source]} {
      error "$source feeds the SI of two flops"
    }
    dict set next $source [$flop getName]
  }
  set chains {}
  foreach pair [scan_port_pairs] {
    set chain {}
    set name [lindex $pair 0]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
      if {[llength $chain] > 100000} {
        error "the chain from [lindex $pair 0] loops"
      }
    }
    lappend chains $chain
  }
  return $chains
}

proc chain_lengths {} {
  return [lmap chain [scan_chains] {llength $chain}]
}

proc place_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [inst_center $inst]
  }
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The new flop goes into a shortest chain, in front of the flop whose hop it
# lengthens least. Flops on the new flop's own leaf are preferred, so that
# the hop after it meets hold without delay.
proc insert_into_chain {register leaf} {
  set block  [ord::get_db_block]
  set chains [scan_chains]
  set ports  [scan_port_pairs]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
  set here [inst_center $register]

  foreach same_leaf {1 0} {
    set best ""
    set best_cost Inf
    foreach chain $chains pair $ports {
      if {[llength $chain] != $shortest} {
        continue
      }
      set before [lindex $pair 0]
      foreach name $chain {
        set flop [$block findInst $name]
        if {!$same_leaf || [[$flop findITerm CLK] getNet] eq $leaf} {
          set from [place_of $before]
          set to   [inst_center $flop]
          set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list [lindex $pair 0] $before $name]
          }
        }
        set before $name
      }
    }
    if {$best ne ""} {
      break
    }
  }

  lassign $best chain before after
  set next_flop [$block findInst $after]
  set hop_net [[$next_flop findITerm SI] getNet]
  connect_pin $register SI $hop_net
  connect_pin $register SE [[$next_flop findITerm SE] getNet]
  connect_pin $next_flop SI [output_net $register QN]
  lappend ::after_flops $next_flop
  return $best
}

#------------------------------------------------------------------------------
# Touched paths
#------------------------------------------------------------------------------
proc touched_ends {new_registers changed_registers} {
  set ends {}
  foreach inst $new_registers {
    lappend ends [list $inst D] [list $inst SI]
  }
  foreach inst $changed_registers {
    lappend ends [list $inst D]
  }
  foreach inst $::after_flops {
    lappend ends [list $inst SI]
  }
  return $ends
}

proc end_slacks {end} {
  set pin [sta_pin {*}$end]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc report_touched_ends {ends label} {
  foreach end $ends {
    lassign [end_slacks $end] setup hold
    puts [format "eco end %s: %s/%s setup %.1f ps, hold %.1f ps" $label [[lindex $end 0] getName] [lindex $end 1] $setup $hold]
  }
}

# A delay cell goes in front of each touched end that misses the hold
# margin, sized by the miss, until every such end meets it.
proc repair_touched_hold {ends} {
  for {set round 1} {$round <= 6} {incr round} {
    set missing 0
    foreach end $ends {
      lassign [end_slacks $end] setup hold
      if {$hold >= $::hold_margin} {
        continue
      }
      incr missing
      set miss [expr {$::hold_margin - $hold}]
      set cell [expr {$miss > 30 ? "HB4xp67_ASAP7_75t_L" : $miss > 20 ? "HB3xp67_ASAP7_75t_L" : $miss > 10 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
      lassign $end inst pin
      set old_net [[$inst findITerm $pin] getNet]
      lassign [inst_center $inst] x y
      set delay [insert_buffer -buffer_cell $cell -load_pins [sta_pin $inst $pin] \
        -location [list [microns $x] [microns $y]] -buffer_name [eco_name hold] -net_name [eco_name hold_net]]
      set delay_inst [[ord::get_db_block] findInst [get_full_name $delay]]
      lappend ::new_cells $delay_inst
      touch $old_net
      touch [[$inst findITerm $pin] getNet]
      puts [format "eco hold: %s before %s/%s, hold %.1f ps" $cell [$inst getName] $pin $hold]
    }
    if {$missing == 0} {
      return
    }
    estimate_parasitics -placement
  }
  error "touched ends still miss the hold margin after six rounds"
}

#------------------------------------------------------------------------------
# Routing and figures
#------------------------------------------------------------------------------
proc unroute_touched_nets {} {
  set block [ord::get_db_block]
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set count 0
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc report_eco_cells {start_cells file} {
  set now [cell_snapshot]
  set added   {}
  set removed {}
  set resized {}
  set moved   {}
  dict for {name state} $now {
    if {[string match FILLER* [lindex $state 0]]} {
      continue
    }
    if {![dict exists $start_cells $name]} {
      lappend added "$name [lindex $state 0]"
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
      lappend resized "$name [lindex $state 0]"
    } elseif {[dict get $start_cells $name] ne $state} {
      lappend moved $name
    }
  }
  dict for {name state} $start_cells {
    if {![dict exists $now $name]} {
      lappend removed "$name [lindex $state 0]"
    }
  }
  set report [open $file w]
  foreach {kind list} [list added $added removed $removed resized $resized moved $moved] {
    puts $report [format "%-8s %d" $kind [llength $list]]
    foreach entry $list {
      puts $report "  $entry"
    }
  }
  puts $report [format "%-8s %d" rerouted [dict size $::touched_nets]]
  close $report
  puts "eco cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
  if {[llength $moved] || [llength $resized]} {
    error "cells of the start database were moved or resized"
  }
}
