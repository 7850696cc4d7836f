#==============================================================================
# floorplan.tcl   Tile outline, rows, taps and south-edge pins
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
read_platform_lefs
read_platform_libs slow
read_verilog [env_or NETLIST $dir/synth.v]
link_design $design
set_thread_count $thread_count
read_sdc [env_or SDC constraints/$design.func.sdc]
set_cell_limits

set block [ord::get_db_block]
set db    [ord::get_db]

#------------------------------------------------------------------------------
# Cell area with scan flops
#------------------------------------------------------------------------------
# Every DFFHQN flop becomes the SDFH of the same drive and Vt after the
# floorplan, so the start utilization counts the swapped area.
set cell_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# The outline went to the chip top at RTL freeze and is fixed since. It was
# sized as a near-square core at the planned start utilization, with a width
# that leaves a whole number of M7 strap pitches with the channel to the next
# tile. A later netlist must still start within one point of that plan.
lassign $tile_outline die_width die_height
lassign $tile_core_space space_bottom space_top space_left space_right
set core_width  [expr {$die_width - $space_left - $space_right}]
set core_height [expr {$die_height - $space_bottom - $space_top}]
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]
if {abs($start_utilization - $tile_utilization) > 0.01} {
  error [format "start utilization %.2f %% is more than one point from the planned %.0f %%" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $tile_utilization}]]
}

set column_pitch [expr {ceil(($die_width + $channel_min - 1e-6) / $m7_pitch) * $m7_pitch}]
set channel      [expr {$column_pitch - $die_width}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $space_left $space_bottom [expr {$die_width - $space_right}] [expr {$die_height - $space_top}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set summary [open $dir/reports/floorplan.txt w]
puts $summary [format "%-26s %10d" "flops"                $flop_count]
puts $summary [format "%-26s %10.1f um2" "cell area with scan" $cell_area]
puts $summary [format "%-26s %10.1f um2" "core area"          [expr {$core_width * $core_height}]]
puts $summary [format "%-26s %10.2f %%" "start utilization"   [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts $summary [format "%-26s %10.3f um" "die width"           $die_width]
puts $summary [format "%-26s %10.3f um" "die height"          $die_height]
puts $summary [format "%-26s %10.3f um" "channel to next tile" $channel]
close $summary

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

#------------------------------------------------------------------------------
# South-edge pins
#------------------------------------------------------------------------------
# Pins run from west to east in the order of the top's links: enqueue, time
# stamp and ring towards the west column, the clock and reset in the middle,
# then dequeue and scan towards the east column.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set west_pins [ports_in_order {enq_valid enq_data* enq_due enq_ready ts_now* ring_in_valid ring_in_data* ring_out_valid ring_out_data* rst_n}]
set east_pins [ports_in_order {deq_valid deq_tag* deq_credit scan_en scan_in* scan_out*}]

set pin_layer   M5
set track_pitch 0.048
set track_start 0.012
set edge_keep   2.0
set middle      [snap_down [expr {$die_width / 2}] $track_pitch]

proc spread_pins {names from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$::track_start + round(($x - $::track_start) / $::track_pitch) * $::track_pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

spread_pins $west_pins $edge_keep [expr {$middle - 0.5}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$middle + $track_start}] 0] -force_to_die_boundary
spread_pins $east_pins [expr {$middle + 0.5}] [expr {$die_width - $edge_keep}]

save_stage $design floorplan
