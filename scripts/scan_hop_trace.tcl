#==============================================================================
# scan_hop_trace.tcl   Hold timing of every scan hop in a tile
#==============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set design sched_tile
set dir    [level_dir $design]
set stage  [env_or TRACE_STAGE final]
set spef   [env_or TRACE_SPEF $dir/$stage.spef]
set sdc    [env_or TRACE_SDC constraints/$design.func.sdc]
set out    [env_or TRACE_OUT $dir/reports/scan_hops]

load_stage $design $stage fast ""
read_spef $spef
read_clocked_sdc $sdc
file mkdir $out

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
# A hop runs from a flop's QN through any buffers or inverters to the next
# flop's SI.
proc hop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst {}]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach next [hop_loads [[$inst findITerm Y] getNet]] {
        lassign $next flop buffers
        lappend found [list $flop [linsert $buffers 0 $inst]]
      }
    }
  }
  return $found
}

set hops {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain [$bterm getName]
  set next [lindex [hop_loads [$bterm getNet]] 0]
  while {$next ne ""} {
    set flop [lindex $next 0]
    set qn_net [[$flop findITerm QN] getNet]
    set next [lindex [hop_loads $qn_net] 0]
    if {$next ne ""} {
      lappend hops [list $chain $flop {*}$next]
    }
  }
}
puts "scan hops: [llength $hops]"

#------------------------------------------------------------------------------
# Hold path of each hop
#------------------------------------------------------------------------------
proc clock_net_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc path_figures {launch capture} {
  set capture_pin "[$capture getName]/SI"
  sta::with_output_to_variable text {
    report_checks -path_delay min -from [get_pins [$launch getName]/CLK] -to [get_pins $capture_pin] \
      -format full_clock_expanded -digits 2
  }
  set figures [dict create launch_clock "" qn "" arrival "" capture_clock "" uncertainty 0 crpr 0 hold "" slack ""]
  set side launch
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\^ (\S+)/CLK \(} $line -> delay time pin]} {
      dict set figures ${side}_clock $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^] \S+/QN \(} $line -> delay time]} {
      dict set figures qn $delay
    } elseif {$side eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      dict set figures arrival $time
      set side capture
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set figures uncertainty $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures crpr $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $line -> value]} {
      dict set figures hold $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      dict set figures slack $value
    }
  }
  foreach key {launch_clock capture_clock qn arrival hold slack} {
    if {[dict get $figures $key] eq ""} {
      error "no $key in the hold path from [$launch getName] to $capture_pin"
    }
  }
  return $figures
}

set table [open $out/hops.tsv w]
puts $table [join {chain launch capture launch_leaf capture_leaf kind launch_clock capture_clock crpr qn_delay \
  hold uncertainty buffers after_qn slack slack_without_buffers} \t]
set with_buffers 0
array set kinds {}
array set kinds_buffered {}
set limit [env_or TRACE_LIMIT 0]
set index 0
foreach hop $hops {
  if {$limit > 0 && $index >= $limit} {
    break
  }
  lassign $hop chain launch capture buffers
  set figures [path_figures $launch $capture]
  set launch_leaf  [clock_net_of $launch]
  set capture_leaf [clock_net_of $capture]
  if {$launch_leaf eq $capture_leaf} {
    set kind leaf
  } elseif {[clock_root_net [[$launch findITerm CLK] getNet]] eq [clock_root_net [[$capture findITerm CLK] getNet]]} {
    set kind gate
  } else {
    set kind across
  }
  set delay [expr {[dict get $figures arrival] - [dict get $figures launch_clock] - [dict get $figures qn]}]
  incr kinds($kind)
  if {[llength $buffers]} {
    incr with_buffers
    incr kinds_buffered($kind)
  }
  puts $table [join [list $chain [$launch getName] [$capture getName] $launch_leaf $capture_leaf $kind \
    [dict get $figures launch_clock] [dict get $figures capture_clock] [dict get $figures crpr] [dict get $figures qn] \
    [dict get $figures hold] [dict get $figures uncertainty] [llength $buffers] [format %.3f $delay] \
    [dict get $figures slack] [format %.3f [expr {[dict get $figures slack] - $delay}]]] \t]
  incr index
}
close $table
puts "scan hops traced: $index, with buffers $with_buffers"
foreach kind {leaf gate across} {
  puts [format "scan hops %-7s %6d, with buffers %6d" $kind [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}] \
    [expr {[info exists kinds_buffered($kind)] ? $kinds_buffered($kind) : 0}]]
}
