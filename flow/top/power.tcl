#==============================================================================
# power.tcl   Block grid from the bump straps down to the tiles
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
load_stage $design floorplan slow ""

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

#------------------------------------------------------------------------------
# Strap offsets
#------------------------------------------------------------------------------
# M7 follows the tile columns: its VDD straps lie m7_vdd_offset to the right
# of every tile origin, over the tiles' VDD pins. M8 and M9 carry one VDD and
# one VSS strap every pitch, so that each 20 um bump pad covers four straps of
# its own net, centred on the bump lattice.
set tile_left [microns [lindex [[$block findInst u_tile_0] getLocation] 0]]
set m7_offset [expr {fmod($tile_left + $m7_vdd_offset - $m7_width / 2 - $core_left, $m7_pitch)}]
set m8_offset [expr {fmod($bump_offset - $m8_pitch / 4 - $m8_width / 2 - $core_bottom + 10 * $m8_pitch, $m8_pitch)}]
set m9_offset [expr {fmod($bump_offset - $m9_pitch / 4 - $m9_width / 2 - $core_left + 10 * $m9_pitch, $m9_pitch)}]

#------------------------------------------------------------------------------
# Grid of the block's own regions and the straps above the tiles
#------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# The kit's spacing rules for V6 to V8 need cut pitches above the default
# via arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# Tile supply pins
#------------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells sched_tile -voltage_domains Core
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage $design power
