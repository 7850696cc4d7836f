#==============================================================================
# flat_timing.tcl   Setup and hold of the whole block, flat
#==============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corners {slow fast}
set modes   {func shift}
set corner  [env_or CORNER ""]

#------------------------------------------------------------------------------
# Sessions and summary
#------------------------------------------------------------------------------
# Without CORNER the script starts one session for each corner and mode,
# then gathers their results. Negative slack or an unconstrained endpoint
# makes the verdict FAIL but not the run, which fails only where a result is
# missing.
if {$corner eq ""} {
  set runs {}
  foreach corner $corners {
    foreach mode $modes {
      file delete $flat_dir/reports/flat_timing_${corner}_$mode.dict
      lappend runs [list CORNER $corner MODE $mode]
    }
  }
  run_sessions [info script] $runs

  set failures {}
  set figures [list [format "%-7s %-6s %10s %11s %7s %9s %10s %7s %13s %12s %14s" \
    corner mode "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing \
    "across setup" "across hold" unconstrained]]
  set paths [list [format "%-7s %-6s %-6s %8s  %s" corner mode check slack "startpoint -> endpoint"]]
  foreach corner $corners {
    foreach mode $modes {
      set result [read_result flat_timing_${corner}_$mode]
      if {$result eq ""} {
        fail "no result for the $corner corner in $mode mode"
      }
      dict with result {
        lappend figures [format "%-7s %-6s %10.1f %11.1f %7d %9.1f %10.1f %7d %13.1f %12.1f %14d" \
          $corner $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
          $across_setup $across_hold $unconstrained]
        lappend paths [format "%-7s %-6s %-6s %8.1f  %s -> %s" $corner $mode setup $setup_slack $setup_start $setup_end]
        lappend paths [format "%-7s %-6s %-6s %8.1f  %s -> %s" $corner $mode hold $hold_slack $hold_start $hold_end]
        foreach check {setup hold} wns [list $setup_wns $hold_wns] {
          if {$wns < 0} {
            lappend failures "negative $check slack at $corner $mode"
          }
        }
        if {$unconstrained > 0} {
          lappend failures "unconstrained endpoints at $corner $mode: $unconstrained"
        }
      }
    }
  }
  set verdict [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "PASS"}]

  set summary [open $flat_dir/flat_timing.txt w]
  puts $summary "Flat timing of egress_sched on the routed netlists and extracted wires"
  puts $summary "of both levels, in ps, with the core clock at $::env(CORE_PERIOD) ps. Across: worst"
  puts $summary "slack of paths through tile pins.\n"
  puts $summary [join $figures \n]
  puts $summary "\nWorst paths\n"
  puts $summary [join $paths \n]
  puts $summary "\nflat timing: $verdict"
  close $summary

  puts [join $figures \n]
  puts [join $paths \n]
  puts "flat timing: $verdict"
  exit 0
}

#------------------------------------------------------------------------------
# Design and constraints of one session
#------------------------------------------------------------------------------
set mode   [env_or MODE func]
set sdc    [file join [env_or SDC_DIR constraints] egress_sched.$mode.sdc]
set name   flat_timing_${corner}_$mode
set report $flat_dir/reports/$name.rpt

set annotation [load_flat_design $corner]
read_clocked_sdc $sdc
set scene [lindex [sta::scenes] 0]

#------------------------------------------------------------------------------
# Slack and failing endpoints
#------------------------------------------------------------------------------
set result [dict create corner $corner mode $mode]
dict set result setup_wns     [seconds_to_ps [sta::worst_slack_scene $scene max]]
dict set result setup_tns     [seconds_to_ps [sta::total_negative_slack_scene_cmd $scene max]]
dict set result setup_failing [sta::endpoint_violation_count max]
dict set result hold_wns      [seconds_to_ps [sta::worst_slack_scene $scene min]]
dict set result hold_tns      [seconds_to_ps [sta::total_negative_slack_scene_cmd $scene min]]
dict set result hold_failing  [sta::endpoint_violation_count min]

foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  dict set result ${check}_slack [format %.1f [get_property $path slack]]
  dict set result ${check}_start [get_full_name [get_property $path startpoint]]
  dict set result ${check}_end   [get_full_name [get_property $path endpoint]]
}

#------------------------------------------------------------------------------
# Paths between the levels
#------------------------------------------------------------------------------
# Each level times these against port budgets alone, so flat timing is the
# only place where they are seen whole.
set tile_pins {}
foreach pin [get_pins u_tile_*/*] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend tile_pins $pin
  }
}
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -through $tile_pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  dict set result across_$check [format %.1f [get_property $path slack]]
}

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------
sta::with_output_to_variable unconstrained_text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_text -> count]} {
  dict set result unconstrained $count
} elseif {[string trim $unconstrained_text] eq ""} {
  dict set result unconstrained 0
} else {
  fail "check_setup output not understood: $unconstrained_text"
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
set file [open $report w]
puts $file [format "%-16s %s" corner $corner]
puts $file [format "%-16s %s" mode "$mode ($sdc)"]
puts $file [format "%-16s %s" netlists "$top_netlist $tile_netlist"]
puts $file [format "%-16s %s" "top SPEF" $top_spef]
puts $file [format "%-16s %s\n" "tile SPEF" $tile_spef]
write_annotation $file $annotation
puts $file ""
dict for {key value} $result {
  puts $file [format "%-16s %s" $key $value]
}
puts $file "\n$unconstrained_text"
close $file

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $tile_pins -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -through $tile_pins -path_delay min -format full_clock_expanded -digits 1 >> $report

write_result $name $result
puts "slack $name setup [dict get $result setup_wns] hold [dict get $result hold_wns]"
