#==============================================================================
# route_gate.tcl   Gate on the routed layout of one level
#==============================================================================
source [file join [file dirname [info script]] common.tcl]

set design   [env_or GATE_DESIGN sched_tile]
set part     [env_or GATE_PART layout]
set dir      $build_root/$design
set odb      [env_or GATE_ODB $dir/final.odb]
set spef     [env_or GATE_SPEF $dir/final.spef]
set sdc      [env_or GATE_SDC constraints/$design.$part.sdc]
set summary  [env_or GATE_SUMMARY $build_root/gate/$design.$part.txt]
set reports  [file rootname $summary]
file mkdir [file dirname $summary]

if {$part ni {layout func shift}} {
  error "GATE_PART must be layout, func or shift, not $part"
}

#------------------------------------------------------------------------------
# Findings
#------------------------------------------------------------------------------
# Pending list, by LEVEL:CHECK
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending r]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+:\S+)} $line -> key]} {
      dict set pending $key [regsub -all {\s+} [string trim $line] " "]
    }
  }
  close $file
}

set results  {}
set failures 0

# A failed item is accepted where its check has a line of its level on the
# pending list, and that line is printed with it.
proc item {name passed figure {pending_check ""}} {
  global design pending failures results
  set key $design:$pending_check
  if {$passed} {
    set result pass
  } elseif {$pending_check ne "" && [dict exists $pending $key]} {
    set result accepted
    set figure "$figure, allowed by pending line '[dict get $pending $key]'"
    puts [format "ACCEPT %-13s %-22s %s" $design $name $figure]
  } else {
    set result FAIL
    incr failures
    puts [format "FAIL   %-13s %-22s %s" $design $name $figure]
  }
  lappend results [format "%-9s %-22s %s" $result $name $figure]
}

proc finish {} {
  global design part summary results failures
  set file [open $summary w]
  puts $file [join $results \n]
  close $file
  puts "route gate $design $part: $failures findings"
  exit [expr {$failures > 0}]
}

# The first few names of a list, for a finding's line
proc first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown ": [join [lrange $names 0 2] {, }]"
  if {[llength $names] > 3} {
    append shown ", ..."
  }
  return $shown
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set inputs [list $odb]
if {$part ne "layout"} {
  lappend inputs $spef $sdc
  if {$design eq "egress_sched"} {
    foreach corner {slow fast} {
      lappend inputs $build_root/sched_tile/sched_tile_final_$corner.lib
    }
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    item "input [file tail $input]" 0 "missing: $input"
  }
}
if {$failures > 0} {
  finish
}

#------------------------------------------------------------------------------
# Database and views
#------------------------------------------------------------------------------
set tile_view sched_tile_final
if {$part ne "layout"} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_level_libs $design $corner $corner
  }
}
read_db $odb
set_thread_count $thread_count
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Timing of one mode
#------------------------------------------------------------------------------
# The port delays follow the mean clock arrival, so the SDC is read after
# the extracted wires.
if {$part ne "layout"} {
  read_spef $spef

  # Constraints
  set sdc_log ""
  if {[catch {tee -variable sdc_log [list read_clocked_sdc $sdc]} message]} {
    set errors [lsearch -all -inline -regexp [split $sdc_log \n] {^\[ERROR}]
    item "constraints $part" 0 "a line cannot run: $message [lindex $errors 0]"
    finish
  }
  set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] \
    {not found|no objects? match|matched nothing|does nothing|there is no clock|against no clock}]
  item "constraints $part" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] warnings of objects not found[first_names $unmatched]"

  # Unconstrained endpoints
  tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
  set endpoints {}
  foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      lappend endpoints $name
    }
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> count]} {
    item "unconstrained $part" 0 "$count endpoints[first_names $endpoints]"
  } elseif {[string trim $setup_log] ne ""} {
    item "unconstrained $part" 0 "unread check_setup line: [lindex [split [string trim $setup_log] \n] 0]"
  } else {
    item "unconstrained $part" 1 "0 endpoints"
  }

  # Worst slack by corner
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      item "$check $part $corner" [expr {$worst >= 0}] \
        "WNS [seconds_to_ps $worst] ps, TNS [seconds_to_ps $total] ps" slack
    }
  }
  finish
}

#------------------------------------------------------------------------------
# Tile placement
#------------------------------------------------------------------------------
if {$design eq "egress_sched"} {
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set wrong {}
  for {set index 0} {$index < 8} {incr index} {
    set name u_tile_$index
    set tile [$block findInst $name]
    if {$tile eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set box    [$tile getBBox]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    if {[$tile getOrient] ne $orient} {
      lappend wrong "$name [$tile getOrient] for $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name outside the core"
    }
    if {[$box xMin] % [dbu $x_grid] != 0 || [$box yMin] % $grid != 0} {
      lappend wrong "$name at ([microns [$box xMin]], [microns [$box yMin]]) off the grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend wrong "$name over $other"
      }
    }
    lappend boxes $name $box
  }
  item "tile placement" [expr {[llength $wrong] == 0}] "[llength $wrong] faults in 8 tiles[first_names $wrong]"
}

#------------------------------------------------------------------------------
# Cell placement
#------------------------------------------------------------------------------
set placement_report $reports.placement.rpt
file delete $placement_report
set failed [catch {check_placement -verbose -report_file_name $placement_report} message]
set faults 0
if {[file exists $placement_report]} {
  set file [open $placement_report r]
  set faults [regexp -all {"shape"} [read $file]]
  close $file
}
item "cell placement" [expr {!$failed}] "$faults faults[expr {$failed ? ", $message" : ""}]"

#------------------------------------------------------------------------------
# Supply
#------------------------------------------------------------------------------
set supply_pins 0
set off_supply  {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend off_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
item "supply pins" [expr {$supply_pins > 0 && [llength $off_supply] == 0}] \
  "[llength $off_supply] of $supply_pins off VDD and VSS[first_names $off_supply]"

# The block has no supply ports, since its bumps feed M9 from above, so its
# grid is checked without terminals.
set grid_options [expr {$design eq "egress_sched" ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  set grid_report $reports.$net.rpt
  file delete $grid_report
  set failed [catch {check_power_grid -net $net {*}$grid_options -error_file $grid_report} message]
  set faults [expr {[file exists $grid_report] ? [count_markers $grid_report] : 0}]
  item "$net grid" [expr {!$failed}] "$faults faults[expr {$failed ? ", $message" : ""}]"
}

#------------------------------------------------------------------------------
# Wiring
#------------------------------------------------------------------------------
set routable 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr routable
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
item "unrouted nets" [expr {$routable > 0 && [llength $unrouted] == 0}] \
  "[llength $unrouted] of $routable nets[first_names $unrouted]"

#------------------------------------------------------------------------------
# Router's check
#------------------------------------------------------------------------------
drt::check_drc -output_file $reports.drc.rpt
set violations [count_markers $reports.drc.rpt]
item "router DRC" [expr {$violations == 0}] "$violations violations" routing

finish
