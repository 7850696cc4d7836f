#==============================================================================
# power.tcl   Tile rails, M5 and M6 straps, M6 supply pins
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design floorplan slow ""

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

#------------------------------------------------------------------------------
# Supply pins at the M7 crossings
#------------------------------------------------------------------------------
# Only the pieces of the M6 straps under the top's M7 straps become pins, so
# an analysis fed at the pins also counts the drop along M6 between them.
set block     [ord::get_db_block]
set m6        [[$block getTech] findLayer M6]
set die       [$block getDieArea]
set die_width [microns [$die xMax]]

set crossing(VDD) {}
set crossing(VSS) {}
for {set x $m7_vdd_offset} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
  lappend crossing(VDD) $x
  set x_vss [expr {$x + $m7_pitch / 2}]
  if {$x_vss < $die_width} {
    lappend crossing(VSS) $x_vss
  }
}

set pin_count 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      foreach x $crossing($net_name) {
        set left  [dbu [expr {$x - $m7_width / 2}]]
        set right [dbu [expr {$x + $m7_width / 2}]]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 $left [$box yMin] $right [$box yMax]
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
}
puts "supply pins at M7 crossings: $pin_count"

save_stage $design power
