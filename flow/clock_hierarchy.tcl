#==============================================================================
# clock_hierarchy.tcl   Clock insertion and skew across both levels
#==============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corners          {slow typical fast}
set insertion_target [env_or INSERTION_TARGET 650]
set skew_target      [env_or SKEW_TARGET 120]
set corner           [env_or CORNER ""]

#------------------------------------------------------------------------------
# Sessions and verdict
#------------------------------------------------------------------------------
# Without CORNER the script starts one session for each corner, then judges
# their results against the targets. The run fails on any miss.
if {$corner eq ""} {
  set runs {}
  foreach corner $corners {
    file delete $flat_dir/reports/clock_hierarchy_$corner.dict
    lappend runs [list CORNER $corner]
  }
  run_sessions [info script] $runs

  set failures {}
  set figures [list [format "%-8s %9s %8s %8s %9s %7s %10s  %s" \
    corner registers least mean greatest skew "no arrival" verdict]]
  set extremes {}
  foreach corner $corners {
    set result [read_result clock_hierarchy_$corner]
    if {$result eq ""} {
      fail "no result for the $corner corner"
    }
    dict with result {
      set misses {}
      if {$greatest > $insertion_target} {
        lappend misses "insertion over $insertion_target ps"
      }
      if {$skew > $skew_target} {
        lappend misses "skew over $skew_target ps"
      }
      if {$missing > 0} {
        lappend misses "$missing registers without arrival"
      }
      foreach miss $misses {
        lappend failures "$corner $miss"
      }
      lappend figures [format "%-8s %9d %8.1f %8.1f %9.1f %7.1f %10d  %s" $corner $registers \
        $least $mean $greatest $skew $missing [expr {[llength $misses] ? "FAIL" : "PASS"}]]
      lappend extremes [format "%-8s earliest %8.1f  %s" $corner $least $earliest]
      lappend extremes [format "%-8s latest   %8.1f  %s" $corner $greatest $latest]
    }
  }
  set verdict [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "PASS"}]

  set summary [open $flat_dir/clock_hierarchy.txt w]
  puts $summary "Insertion delay of clk in functional mode at every register clock pin of"
  puts $summary "the block, the top's own and those inside each tile, in ps. Each arrival is"
  puts $summary "the midpoint of its early and late value, so that the OCV derates of the"
  puts $summary "SDC do not count as skew. Targets: insertion at most $insertion_target ps,"
  puts $summary "skew (greatest less least) at most $skew_target ps.\n"
  puts $summary [join $figures \n]
  puts $summary ""
  puts $summary [join $extremes \n]
  puts $summary "\nclock hierarchy: $verdict"
  close $summary

  puts [join $figures \n]
  puts "clock hierarchy: $verdict"
  exit [expr {[llength $failures] > 0}]
}

#------------------------------------------------------------------------------
# Design and constraints of one corner
#------------------------------------------------------------------------------
set name clock_hierarchy_$corner
load_flat_design $corner
read_clocked_sdc constraints/egress_sched.func.sdc

#------------------------------------------------------------------------------
# Arrival at every register
#------------------------------------------------------------------------------
# The ring_clk registers are left out. Every other register must see clk, so
# one that has no arrival of it is counted as missing.
set ring_pins [dict create]
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
  dict set ring_pins [get_full_name $pin] 1
}

set arrivals [dict create]
set missing  {}
set earliest {}
set latest   {}
set listing [open $flat_dir/reports/clock_arrivals_$corner.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[dict exists $ring_pins $pin_name]} {
    continue
  }
  set arrival [clock_pin_arrival $pin $corner]
  if {$arrival eq ""} {
    lappend missing $pin_name
    puts $listing [format "%10s  %s" none $pin_name]
    continue
  }
  puts $listing [format "%10.1f  %s" $arrival $pin_name]
  set group [expr {[regexp {^(u_tile_\d+)/} $pin_name -> tile] ? $tile : "top"}]
  dict lappend arrivals $group $arrival
  dict lappend arrivals all $arrival
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin_name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin_name]
  }
}
close $listing
if {![dict exists $arrivals all]} {
  fail "no register has an arrival of clk at the $corner corner"
}

#------------------------------------------------------------------------------
# Figures by level
#------------------------------------------------------------------------------
proc arrival_figures {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $least $mean $most [expr {$most - $least}]]
}

set report [open $flat_dir/reports/$name.txt w]
puts $report "Arrival of clk at the register clock pins, $corner corner, midpoint of early and late (ps)\n"
puts $report [format "%-10s %9s %8s %8s %9s %7s" group registers least mean greatest skew]
foreach group [lsort [dict keys $arrivals]] {
  puts $report [format "%-10s %9d %8.1f %8.1f %9.1f %7.1f" $group {*}[arrival_figures [dict get $arrivals $group]]]
}
puts $report "\nregisters without arrival: [llength $missing]"
foreach pin_name [lrange $missing 0 49] {
  puts $report "  $pin_name"
}
close $report

lassign [arrival_figures [dict get $arrivals all]] registers least mean greatest skew
write_result $name [dict create corner $corner registers $registers \
  least [format %.1f $least] mean [format %.1f $mean] greatest [format %.1f $greatest] \
  skew [format %.1f $skew] missing [llength $missing] \
  earliest [lindex $earliest 1] latest [lindex $latest 1]]
puts [format "clock %s: %d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d without arrival" \
  $corner $registers $least $greatest $mean $skew [llength $missing]]
