#==============================================================================
# bump_sources.tcl   Bump feed points for the sign-off power table
#==============================================================================
# Usage: tclsh scripts/bump_sources.tcl BLOCK.def
# Prints the [power] sources of the block as TOML. Each bump feeds its net at
# every crossing of that net's M9 and M8 straps under its 20 um pad, the
# points where the pad would land on the grid.

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file [lindex $argv 0]
set def      [open $def_file r]
set text     [read $def]
close $def
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> left bottom right top
foreach name {left bottom right top} {
  set $name [expr {double([set $name]) / $units}]
}

# Strap centres of one net along one axis, as the block's grid draws them
proc strap_centres {net pitch from to} {
  set first [expr {$::bump_offset + ($net eq "VDD" ? -1 : 1) * $pitch / 4}]
  set first [expr {$first - floor(($first - $from) / $pitch) * $pitch}]
  set centres {}
  for {set centre $first} {$centre < $to} {set centre [expr {$centre + $pitch}]} {
    lappend centres $centre
  }
  return $centres
}

set half [expr {$bump_pad / 2}]
foreach net {VDD VSS} {
  set points($net) {}
  set columns [strap_centres $net $m9_pitch $left $right]
  set rows    [strap_centres $net $m8_pitch $bottom $top]
  for {set i 0} {$bump_offset + $i * $bump_pitch < $right} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch < $top} {incr j} {
      set bump_net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net} {
        continue
      }
      set x [expr {$left + $bump_offset + $i * $bump_pitch}]
      set y [expr {$bottom + $bump_offset + $j * $bump_pitch}]
      foreach column $columns {
        if {abs($column - $x) > $half} {
          continue
        }
        foreach row $rows {
          if {abs($row - $y) <= $half} {
            lappend points($net) [format {["M9", %.3f, %.3f]} $column $row]
          }
        }
      }
    }
  }
}

puts "# [file tail $def_file]: bump feed points, written by scripts/bump_sources.tcl (make bump-sources)"
puts "\[power\]"
puts "workload = \"test=workload\""
foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "  [join $points($net) ",\n  "],"
  puts "\]"
}
