#==============================================================================
# port_hold_trace.tcl   Hold paths from the block's inputs, part by part
#==============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set design    egress_sched
set database  [env_or TRACE_DB [level_dir $design]/final.odb]
set spef      [env_or TRACE_SPEF [level_dir $design]/final.spef]
set corners   [env_or TRACE_CORNERS fast]
set scene     [env_or TRACE_SCENE fast]
set label     [env_or TRACE_LABEL final]
set sdc       [env_or SDC constraints/$design.func.sdc]
set tile_view sched_tile_final

#------------------------------------------------------------------------------
# Design as the sign-off loads it
#------------------------------------------------------------------------------
# The SPEF is read again behind the SDC, because the port delays ask for
# clock arrivals and the timer then keeps the nets' earlier reduced models.
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_level_libs $design $corner $corner
  }
} else {
  read_level_libs $design $corners
}
read_db $database
set_thread_count $thread_count
read_spef $spef
read_clocked_sdc $sdc
read_spef $spef

set scene_names [lmap item [sta::scenes] {$item name}]
if {$scene ni $scene_names} {
  set scene [lindex $scene_names 0]
}

#------------------------------------------------------------------------------
# Path parsing
#------------------------------------------------------------------------------
# One hold path through a port, from report_checks, as a dict of its parts.
proc trace_port {port scene} {
  sta::with_output_to_variable text {
    report_checks -path_delay min -scenes $scene -through [get_ports $port] \
      -format full_clock_expanded -digits 3
  }
  set part      launch
  set launch    {}
  set capture   {}
  set fields    [dict create port $port register "" reference "" reference_early 0.0 \
                   capture_late 0.0 port_delay 0.0 hold_count 0 hold_delay 0.0 \
                   uncertainty 0.0 crpr 0.0 hold_time 0.0 slack ""]
  foreach line [split $text \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set fields register $name
    }
    if {[regexp {data arrival time} $line]} {
      set part capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set fields uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set fields crpr [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
      dict set fields hold_time $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set fields slack $slack
    } elseif {[regexp {input external delay} $line]} {
      lassign [lindex $launch end] pin time
      dict set fields reference $pin
      dict set fields reference_early $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
      if {$part eq "launch"} {
        lappend launch [list $pin $time]
        if {[regexp {^hold\d+/} $pin]} {
          dict incr fields hold_count
          dict set fields hold_delay [expr {[dict get $fields hold_delay] + $delay}]
        } elseif {$pin eq $port || [regexp {_buffer\d*/Y$} $pin]} {
          dict set fields port_delay [expr {[dict get $fields port_delay] + $delay}]
        }
      } else {
        lappend capture [list $pin $time]
      }
    }
  }
  if {[llength $capture]} {
    dict set fields capture_late [lindex $capture end 1]
  }

  # Credit that removal of common-path pessimism would give, were the
  # reference pin's clock path treated as the launch clock path: the spread
  # of early and late arrival at the last pin that both clock paths share.
  set shared_credit 0.0
  set shared_pin    clk
  set launch_times {}
  foreach item $launch {
    dict set launch_times [lindex $item 0] [lindex $item 1]
  }
  foreach item [lrange $capture 0 end-1] {
    lassign $item pin time
    if {[dict exists $launch_times $pin]} {
      set shared_credit [expr {$time - [dict get $launch_times $pin]}]
      set shared_pin    $pin
    }
  }
  dict set fields shared_credit $shared_credit
  dict set fields shared_pin    $shared_pin
  return $fields
}

#------------------------------------------------------------------------------
# Traced ports
#------------------------------------------------------------------------------
# Two bits of every enqueue link (44 bits a link), the valid of links in both
# rows, every credit input and every time stamp bit.
set traced {}
foreach link {0 1 2 3 4 5 6 7} {
  foreach bit {0 27} {
    lappend traced "enq_data\[[expr {$link * 44 + $bit}]\]"
  }
}
foreach link {0 3 4 7} {
  lappend traced "enq_valid\[$link\]"
}
foreach link {0 1 2 3 4 5 6 7} {
  lappend traced "deq_credit\[$link\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend traced "ts_now\[$bit\]"
}

#------------------------------------------------------------------------------
# Reference and mean
#------------------------------------------------------------------------------
set reference [lindex [at_mean_arrival clk] end]
set mean      [mean_clock_arrival clk $scene]
set report    [open [level_dir $design]/reports/port_hold_trace_$label.txt w]

proc emit {report line} {
  puts $report $line
  puts $line
}

emit $report [format "%-22s %s" "database" $database]
emit $report [format "%-22s %s" "parasitics" $spef]
emit $report [format "%-22s %s of %s" "corner" $scene $corners]
emit $report [format "%-22s %s" "reference pin" [get_full_name $reference]]
emit $report [format "%-22s %.1f ps" "reference arrival" [clock_pin_arrival $reference $scene]]
emit $report [format "%-22s %.1f ps" "mean clock arrival" $mean]
emit $report ""

#------------------------------------------------------------------------------
# One row a path
#------------------------------------------------------------------------------
emit $report [format "%-15s %-44s %7s %7s %7s %6s %6s %6s %4s %6s %6s %5s %7s %7s" \
  port register "ref" capture offset crpr shared port hold delay "hold" unc slack unbuffered]
emit $report [format "%-15s %-44s %7s %7s %7s %6s %6s %6s %4s %6s %6s %5s %7s %7s" \
  "" "" early late "" "" credit buffer "n" "" time "" "" ""]
foreach port $traced {
  set path [trace_port $port $scene]
  if {[dict get $path slack] eq ""} {
    emit $report [format "%-15s no hold path" $port]
    continue
  }

  # Capture register's clock arrival against the mean, midway between early and late
  set clock_pin [get_pins [dict get $path register]/CLK]
  set offset [expr {[clock_pin_arrival $clock_pin $scene] - $mean}]

  # Slack without the hold buffers, their wires kept
  set unbuffered [expr {[dict get $path slack] - [dict get $path hold_delay]}]

  emit $report [format "%-15s %-44s %7.1f %7.1f %+7.1f %6.1f %6.1f %6.1f %4d %6.1f %6.1f %5.1f %7.1f %7.1f" \
    $port [dict get $path register] [dict get $path reference_early] [dict get $path capture_late] \
    $offset [dict get $path crpr] [dict get $path shared_credit] [dict get $path port_delay] \
    [dict get $path hold_count] [dict get $path hold_delay] [dict get $path hold_time] \
    [dict get $path uncertainty] [dict get $path slack] $unbuffered]
}
emit $report ""

#------------------------------------------------------------------------------
# Every input of the three groups
#------------------------------------------------------------------------------
emit $report [format "%-12s %6s %10s %10s %10s %10s" group paths "buffers" "slack min" "slack mean" "unbuffered"]
foreach {group pattern} {enqueue enq_* credit deq_credit* "time stamp" ts_now*} {
  set count  0
  set chains 0
  set least  1e9
  set total  0.0
  set unbuffered 0.0
  foreach port [get_ports -filter "direction == input" $pattern] {
    set path [trace_port [get_full_name $port] $scene]
    if {[dict get $path slack] eq ""} {
      continue
    }
    incr count
    incr chains [dict get $path hold_count]
    set least [expr {min($least, [dict get $path slack])}]
    set total [expr {$total + [dict get $path slack]}]
    set unbuffered [expr {$unbuffered + [dict get $path slack] - [dict get $path hold_delay]}]
  }
  emit $report [format "%-12s %6d %10.2f %10.1f %10.1f %10.1f" $group $count \
    [expr {double($chains) / $count}] $least [expr {$total / $count}] [expr {$unbuffered / $count}]]
}
close $report
