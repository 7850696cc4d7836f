#==============================================================================
# handoff_sdc.tcl   Stand-alone SDC of one level and mode
#==============================================================================
source [file join [file dirname [info script]] common.tcl]

set design      [env_or LEVEL sched_tile]
set mode        [env_or MODE func]
set step        [env_or STEP ""]
set corner      [env_or CORNER ""]
set source_sdc  [env_or SDC constraints/$design.$mode.sdc]
set handoff_dir [env_or HANDOFF_DIR $build_root/handoff]
set work        [env_or HANDOFF_WORK $build_root/handoff_work]/sdc
set name        [env_or GRADE_NAME $design].$mode
set target      $handoff_dir/$design/$name.sdc
set candidate   $work/$name.sdc
set check_sdc   [env_or CHECK_SDC $candidate]
file mkdir $work/logs

set corners       {slow typical fast}
set check_corners {slow fast}

# Slack of the original and the stand-alone SDC must agree to this many ps
set slack_match 0.1

if {$design eq "egress_sched"} {
  set tile_view sched_tile_final
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

#------------------------------------------------------------------------------
# Session results
#------------------------------------------------------------------------------
proc result_path {step corner} {
  return $::work/$::name.$step.$corner.dict
}

proc write_result {step corner result} {
  set file [open [result_path $step $corner] w]
  puts $file $result
  close $file
}

proc read_result {step corner} {
  set path [result_path $step $corner]
  if {![file exists $path]} {
    fail "no result of the $step session at $corner ($path)"
  }
  set file [open $path r]
  set result [string trim [read $file]]
  close $file
  return $result
}

# Starts this script again in a router session of its own, with the
# settings as environment variables
proc run_session {step corner sdc} {
  set command [env_or HANDOFF_SESSION ""]
  if {$command eq ""} {
    fail "HANDOFF_SESSION names no command to start a session"
  }
  file delete [result_path $step $corner]
  set log   $::work/logs/$::name.$step.$corner.log
  set start [clock seconds]
  set ::env(STEP)   $step
  set ::env(CORNER) $corner
  set ::env(SDC)    $sdc
  set status [catch {exec {*}$command [info script] > $log 2>@1}]
  unset ::env(STEP) ::env(CORNER) ::env(SDC)
  if {$status} {
    set file [open $log r]
    set lines [split [string trimright [read $file]] \n]
    close $file
    puts [join [lrange $lines end-9 end] \n]
    fail "$step session at $corner stopped, see $log"
  }
  puts [format "session %-32s %4d s" "$::name $step $corner" [expr {[clock seconds] - $start}]]
}

#------------------------------------------------------------------------------
# Slack figures of a session
#------------------------------------------------------------------------------
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc worst_port_slack {delay args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [format %.3f [get_property $path slack]]
}

proc slack_figures {} {
  set scene [lindex [sta::scenes] 0]
  set inputs [all_inputs -no_clocks]
  return [dict create \
    setup_wns         [ps [sta::worst_slack_scene $scene max]] \
    hold_wns          [ps [sta::worst_slack_scene $scene min]] \
    input_setup_wns   [worst_port_slack max -from $inputs] \
    input_hold_wns    [worst_port_slack min -from $inputs] \
    output_setup_wns  [worst_port_slack max -to [all_outputs]] \
    output_hold_wns   [worst_port_slack min -to [all_outputs]]]
}

proc load_routed {} {
  load_stage $::design final $::corner ""
  read_spef [level_dir $::design]/final.spef
}

# Clocks whose port delays count from the mean arrival, in SDC order
proc reference_clocks {sdc} {
  set file [open $sdc r]
  set text [read $file]
  close $file
  set clocks {}
  foreach {match clock} [regexp -all -inline -- {\[at_mean_arrival\s+(\w+)\]} $text] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return $clocks
}

#------------------------------------------------------------------------------
# Session with the original SDC
#------------------------------------------------------------------------------
# The reference pin is the register clock pin nearest the mean arrival at
# this corner, as the sign-off command's SDC procedures find it behind the clock tree.
if {$step eq "record"} {
  load_routed
  read_clocked_sdc $source_sdc
  set result [dict create figures [slack_figures]]

  foreach clock [reference_clocks $source_sdc] {
    set outside [at_mean_arrival $clock]
    if {[llength $outside] != 4 || [lindex $outside 0] ne "-clock" || [lindex $outside 2] ne "-reference_pin"} {
      fail "at_mean_arrival $clock gave '$outside', not a clock and a reference pin"
    }
    set pin_name [get_full_name [lindex $outside 3]]
    if {[regexp {[{}\\]} $pin_name] || [llength [get_pins $pin_name]] != 1} {
      fail "reference pin $pin_name of $clock is not found again by its name"
    }
    set pin [get_pins $pin_name]
    set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set result clocks $clock [dict create \
      pin         $pin_name \
      mean        [format %.3f [mean_clock_arrival $clock]] \
      pin_arrival [format %.3f $pin_arrival]]
  }
  write_result record $corner $result
  exit 0
}

#------------------------------------------------------------------------------
# Session with the stand-alone SDC
#------------------------------------------------------------------------------
if {$step eq "check"} {
  load_routed
  set handoff_corner $corner
  read_clocked_sdc $source_sdc
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    fail "$source_sdc reached the sign-off command's SDC procedures"
  }
  write_result check $corner [dict create figures [slack_figures]]
  exit 0
}

if {$step ne ""} {
  fail "STEP must be record or check, not $step"
}

#------------------------------------------------------------------------------
# Reference pins and mean arrivals at every corner
#------------------------------------------------------------------------------
set total [clock seconds]
foreach corner $corners {
  run_session record $corner $source_sdc
}
foreach corner $corners {
  set recorded($corner) [read_result record $corner]
}

set clocks [dict keys [dict get $recorded(slow) clocks]]
if {![llength $clocks]} {
  fail "$source_sdc counts no port delay from at_mean_arrival"
}

#------------------------------------------------------------------------------
# Stand-alone SDC
#------------------------------------------------------------------------------
# The pin nearest the mean is found again at each corner and need not be the
# same one, so the file holds one pin for each corner and the reader names
# its corner in handoff_corner.
proc file_stamp {path} {
  set sum [lindex [exec sha256sum $path] 0]
  set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M"]
  return [format "#   %-34s sha256 %s, %s" $path [string range $sum 0 15] $time]
}

proc reference_block {clock indent} {
  set lines [list "${indent}# Register clock pin nearest the mean $clock arrival, by corner"]
  lappend lines "${indent}switch -- \$handoff_corner \{"
  foreach corner $::corners {
    set pin [dict get $::recorded($corner) clocks $clock pin]
    lappend lines [format "%s  %-8s {set %s_reference \[get_pins {%s}\]}" $indent $corner $clock $pin]
  }
  lappend lines "${indent}\}"
  return $lines
}

set file [open $source_sdc r]
set source_lines [split [string trimright [read $file]] \n]
close $file

set header {}
lappend header "# -----------------------------------------------------------------------------"
lappend header "# Hand-off"
lappend header "# -----------------------------------------------------------------------------"
lappend header "# Written by flow/handoff_sdc.tcl from $source_sdc on the"
lappend header "# routed level behind its clock tree, one session for each corner:"
lappend header "#"
lappend header [file_stamp [level_dir $design]/final.odb]
lappend header [file_stamp [level_dir $design]/final.spef]
lappend header "#"
lappend header "# The port delays count from the register clock pin nearest the mean clock"
lappend header "# arrival. The mean arrival at the registers and the arrival at that pin,"
lappend header "# both midway between early and late, are listed for a tool that takes"
lappend header "# port delays against an ideal clock instead."
lappend header "#"
lappend header [format "#   %-14s %-8s %10s %10s   %s" clock corner "mean (ps)" "pin (ps)" "reference pin"]
foreach clock $clocks {
  foreach corner $corners {
    set entry [dict get $recorded($corner) clocks $clock]
    lappend header [format "#   %-14s %-8s %10.1f %10.1f   %s" $clock $corner \
      [dict get $entry mean] [dict get $entry pin_arrival] [dict get $entry pin]]
  }
}
lappend header ""
lappend header "# The reader names its corner before the file is read"
lappend header "if {!\[info exists handoff_corner\] || \$handoff_corner ni {$corners}} {"
lappend header "  error \"set handoff_corner to one of $corners before reading this SDC\""
lappend header "}"
lappend header ""

set output  {}
set removed 0
set resolved 0
set current {}
set banner_end 0
foreach line $source_lines {
  # The banner stays, since the hand-off file keeps the name of the original
  if {$banner_end == 0 && [llength $output] > 0 && [string match "# ====*" $line]} {
    lappend output $line ""
    lappend output {*}[lrange $header 0 end-1]
    set banner_end 1
    continue
  }
  # The grade's period is written in, so that the file stands without the build
  if {[regexp {^(\s*)set\s+(\w+)\s+\$::env\((\w+)\)\s*$} $line -> indent variable setting]} {
    if {![info exists ::env($setting)]} {
      fail "$source_sdc reads $setting, which the environment does not set"
    }
    if {[string match "#*" [string trimleft [lindex $output end]]]} {
      set output [lreplace $output end end "${indent}# $setting of this file's grade, written in at hand-off"]
    }
    lappend output "${indent}set $variable $::env($setting)"
    incr resolved
    continue
  }
  if {[regexp {^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr removed
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    dict set current $variable $clock
    lappend output {*}[reference_block $clock $indent]
    continue
  }
  dict for {variable clock} $current {
    set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \$${clock}_reference"] $line]
  }
  lappend output $line
}
if {!$banner_end || !$removed} {
  fail "$source_sdc has no banner or does not source the sign-off command's SDC procedures"
}

set text [join $output \n]
if {[regexp -line {^[^#]*(/opt/signoff|at_mean_arrival|mean_clock_arrival|\{\*\}\$outside|::env)} $text match]} {
  fail "the stand-alone SDC still holds '$match'"
}
set file [open $candidate w]
puts $file $text
close $file

#------------------------------------------------------------------------------
# Slack with the stand-alone SDC
#------------------------------------------------------------------------------
foreach corner $check_corners {
  run_session check $corner $check_sdc
}

set failures {}
set rows [list [format "%-8s %-18s %12s %12s %10s" corner figure original "stand-alone" difference]]
foreach corner $check_corners {
  set original [dict get $recorded($corner) figures]
  set own      [dict get [read_result check $corner] figures]
  dict for {figure value} $original {
    set other [dict get $own $figure]
    if {$value eq "" || $other eq ""} {
      lappend failures "$figure at $corner has no path"
      lappend rows [format "%-8s %-18s %12s %12s %10s" $corner $figure "$value" "$other" -]
      continue
    }
    set difference [expr {$other - $value}]
    lappend rows [format "%-8s %-18s %12.3f %12.3f %10.3f" $corner $figure $value $other $difference]
    if {abs($difference) > $slack_match} {
      lappend failures "$figure at $corner differs by [format %.3f $difference] ps"
    }
  }
}

set verdict [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "PASS"}]
set report [open $work/$name.check.txt w]
puts $report "Slack of $design in $mode mode with $source_sdc and with"
puts $report "$check_sdc, in ps. They must agree to $slack_match ps.\n"
puts $report [join $rows \n]
puts $report "\nhandoff sdc $name: $verdict"
close $report
puts [join $rows \n]

if {[llength $failures]} {
  puts "handoff sdc $name: $verdict"
  exit 1
}
file mkdir [file dirname $target]
file copy -force $candidate $target
puts [format "handoff sdc %s: PASS, %s in %d s" $name $target [expr {[clock seconds] - $total}]]
