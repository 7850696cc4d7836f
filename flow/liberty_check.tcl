#==============================================================================
# liberty_check.tcl   Port timing of the routed block for its views
#==============================================================================
source [file join [file dirname [info script]] common.tcl]

set design    egress_sched
set tile_view sched_tile_final
set corner    [env_or CORNER slow]
set work      [env_or LIBERTY_WORK $build_root/handoff_work/liberty]
set out       $work/routed_$corner.tsv
file mkdir $work

#------------------------------------------------------------------------------
# Constraints as the view was written
#------------------------------------------------------------------------------
# The view is written from the SDC less its driving cells, so the ports are
# timed here with the same ideal input slew and the SDC's load.
set source_sdc [open [env_or SDC constraints/$design.func.sdc] r]
set view_sdc   [open $work/view_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

load_stage $design final $corner ""
read_spef [level_dir $design]/final.spef
read_clocked_sdc $work/view_$corner.sdc

# The view leaves the clock uncertainty to the chip top, which sets its own,
# so it is taken out here too.
set_clock_uncertainty 0 [all_clocks]

#------------------------------------------------------------------------------
# Port paths
#------------------------------------------------------------------------------
# Each figure is counted from the clock edge at the block's clock port. For
# an input, setup is the latest and hold the earliest arrival at the port
# that the worst path from it still meets, so the SDC's input delay drops
# out. For an output it is the arrival at the port.
proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

proc port_delay {path} {
  set first [lindex [get_property $path points] 0]
  return [expr {[get_property $path arrival] - [get_property $first arrival]}]
}

proc launch_clock {path} {
  return [get_name [get_property $path startpoint_clock]]
}

proc slew {port edge} {
  return [format %.3f [get_property $port slew_max_$edge]]
}

set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

foreach clock [all_clocks] {
  set name       [get_name $clock]
  set period     [get_property $clock period]
  set clock_slew [slew [get_property $clock sources] rise]

  foreach port [get_ports -filter "direction == input" *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      set setup [worst_path -${edge}_from $port -to $clock -path_delay max]
      if {$setup ne ""} {
        set value [expr {$period - ([get_property $setup required] - [port_delay $setup])}]
        lappend rows [list $port_name input $name setup $edge [format %.3f $value] \
          $clock_slew [slew $port $edge] - [launch_clock $setup] [get_full_name [get_property $setup endpoint]]]
      }
      set hold [worst_path -${edge}_from $port -to $clock -path_delay min]
      if {$hold ne ""} {
        set value [expr {[get_property $hold required] - [port_delay $hold]}]
        lappend rows [list $port_name input $name hold $edge [format %.3f $value] \
          $clock_slew [slew $port $edge] - [launch_clock $hold] [get_full_name [get_property $hold endpoint]]]
      }
    }
  }

}

# The view's clock-to-output arcs leave out the SDC's derates, which the chip
# top applies to them as to any cell arc. Its setup and hold constraints keep
# them, so the outputs alone are timed without derates.
unset_timing_derate

foreach clock [all_clocks] {
  set name       [get_name $clock]
  set clock_slew [slew [get_property $clock sources] rise]

  foreach port [get_ports -filter "direction == output" *] {
    set port_name [get_full_name $port]
    set load [format %.3f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        set path [worst_path -from $clock -${edge}_to $port -path_delay $delay]
        if {$path ne ""} {
          lappend rows [list $port_name output $name $check $edge [format %.3f [get_property $path arrival]] \
            $clock_slew - $load [launch_clock $path] [get_full_name [get_property $path startpoint]]]
        }
      }
    }
  }
}

#------------------------------------------------------------------------------
# Table for the comparer
#------------------------------------------------------------------------------
set file [open $out.new w]
puts $file [join {port direction clock check edge value_ps clock_slew_ps data_slew_ps load_ff launch_clock other_end} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $out.new $out
puts "liberty check $corner: [llength $rows] port figures in $out"
