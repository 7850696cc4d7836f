#==============================================================================
# flat_design.tcl   Both levels linked flat on their extracted wires
#==============================================================================

#------------------------------------------------------------------------------
# Inputs and outputs
#------------------------------------------------------------------------------
set netlist_dir   $build_root/flat
set flat_dir      [env_or FLAT_DIR $build_root/flat]
set tile_netlist  [env_or TILE_NETLIST $netlist_dir/sched_tile.v]
set top_netlist   [env_or TOP_NETLIST $netlist_dir/egress_sched.v]
set tile_spef     [env_or TILE_SPEF $build_root/sched_tile/final.spef]
set top_spef      [env_or TOP_SPEF $build_root/egress_sched/final.spef]
file mkdir $flat_dir/reports $flat_dir/logs

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

#------------------------------------------------------------------------------
# Sessions
#------------------------------------------------------------------------------
# Runs the script once for each dict of settings, each in a session of its
# own started with the command in FLAT_SESSION, and stops at the first that
# fails. The settings reach the session as environment variables.
proc run_sessions {script runs} {
  set command [env_or FLAT_SESSION ""]
  if {$command eq ""} {
    fail "FLAT_SESSION names no command to start a session"
  }
  set total [clock seconds]
  foreach run $runs {
    set name  [join [dict values $run] _]
    set log   $::flat_dir/logs/[file rootname [file tail $script]]_$name.log
    set start [clock seconds]
    dict for {key value} $run {
      set ::env($key) $value
    }
    set status [catch {exec {*}$command $script > $log 2>@1}]
    dict for {key value} $run {
      unset ::env($key)
    }
    if {$status} {
      set file [open $log r]
      set lines [split [string trimright [read $file]] \n]
      close $file
      puts [join [lrange $lines end-9 end] \n]
      fail "session $name stopped, see $log"
    }
    puts [format "session %-14s %4d s" $name [expr {[clock seconds] - $start}]]
  }
  puts [format "sessions in all         %4d s" [expr {[clock seconds] - $total}]]
}

# Results of one session, kept as a dict in a file of its own
proc write_result {name result} {
  set file [open $::flat_dir/reports/$name.dict w]
  puts $file $result
  close $file
}

proc read_result {name} {
  set path $::flat_dir/reports/$name.dict
  if {![file exists $path]} {
    return ""
  }
  set file [open $path r]
  set result [string trim [read $file]]
  close $file
  return $result
}

#------------------------------------------------------------------------------
# Parasitic annotation
#------------------------------------------------------------------------------
proc annotation_counts {text} {
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> part]} {
    fail "annotation report not understood: $text"
  }
  return [list $whole $part]
}

proc unannotated_drivers {} {
  sta::with_output_to_variable text {report_parasitic_annotation}
  return [lindex [annotation_counts $text] 0]
}

# A SPEF whose names miss the design is read with warnings alone, so every
# file must lower the count of drivers without parasitics.
proc read_level_spef {spef path} {
  set before [unannotated_drivers]
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  set annotated [expr {$before - [unannotated_drivers]}]
  set place [expr {$path eq "" ? "the top" : $path}]
  if {$annotated <= 0} {
    fail "$spef annotated no driver in $place"
  }
  puts [format "spef %-10s %8d drivers annotated" $place $annotated]
  return [list $place $annotated]
}

#------------------------------------------------------------------------------
# Flat design
#------------------------------------------------------------------------------
# The tile is read as a module, not as its timing view, and each copy takes
# the tile's own SPEF under its instance name. The scene carries the name of
# the corner, which clock_pin_arrival asks for.
proc load_flat_design {corner} {
  define_corners $corner
  read_platform_libs $corner $corner
  read_verilog $::tile_netlist
  read_verilog $::top_netlist

  # Without -no_black_boxes a tile module that is missing from the netlists
  # would be linked as an empty box and leave its paths untimed.
  if {![link_design -no_black_boxes egress_sched]} {
    fail "egress_sched does not link from $::top_netlist and $::tile_netlist"
  }
  set_thread_count $::thread_count

  set tiles [lmap cell [get_cells -filter "ref_name == sched_tile" *] {get_full_name $cell}]
  if {[llength $tiles] == 0} {
    fail "no sched_tile instance in $::top_netlist"
  }
  set instances [env_or TILE_INSTANCES $tiles]
  foreach tile $tiles {
    if {$tile ni $instances} {
      fail "no SPEF is read for $tile"
    }
  }

  set annotation [list [read_level_spef $::top_spef ""]]
  foreach instance $instances {
    lappend annotation [read_level_spef $::tile_spef $instance]
  }

  # What is left without wires must drive nothing, as the unused carry
  # outputs of the adders do. A net in part annotated is a boundary net
  # that one of the two levels missed.
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  lassign [annotation_counts $text] whole part
  if {$part > 0} {
    fail "$part drivers have parasitics in part only"
  }
  set loaded {}
  foreach {line name} [regexp -all -inline -line {^\s+(\S+/\S+)$} $text] {
    set pin [get_pins $name]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
  }
  lappend annotation [list "left, unloaded" $whole]
  return $annotation
}

proc write_annotation {file annotation} {
  puts $file [format "%-16s %10s" SPEF drivers]
  foreach entry $annotation {
    puts $file [format "%-16s %10d" {*}$entry]
  }
}
