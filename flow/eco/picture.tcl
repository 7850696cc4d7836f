#==============================================================================
# picture.tcl   Picture of the changed part of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set dir    [level_dir $design]
set image  [env_or IMAGE_DIR doc/images]/${design}_eco.png
set margin 4.0

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_def $dir/final.def

#------------------------------------------------------------------------------
# Cells of the change
#------------------------------------------------------------------------------
# The new cells are those named eco_*, and a new flop keeps the name of
# its register. Their box, with a margin, is the picture's area.
set registers {}
set handle [open [env_or ECO_REGISTERS {}]]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne {}} {
    lappend registers $line
  }
}
close $handle

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set match [string match eco_* $name]
  foreach register $registers {
    if {[string first $register $name] >= 0} {
      set match 1
    }
  }
  if {$match} {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  error "no cell of the change in $dir/final.def"
}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [microns [$box xMin]])}]
  set y0 [expr {min($y0, [microns [$box yMin]])}]
  set x1 [expr {max($x1, [microns [$box xMax]])}]
  set y1 [expr {max($y1, [microns [$box yMax]])}]
}
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco picture: [llength $changed] cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

#------------------------------------------------------------------------------
# Image
#------------------------------------------------------------------------------
# The new gates are highlighted in one colour and the new flop in another,
# over the outlines of the unchanged cells. Wires are left out.
proc draw_picture {} {
  foreach inst $::changed {
    gui::highlight_inst [$inst getName] [expr {[[$inst getMaster] isSequential] ? 1 : 0}]
  }
  set options {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  lappend options -display_option {Misc/Instances/Names false}
  lappend options -display_option {Misc/Instances/Pins false}
  lappend options -display_option [list "Misc/Detailed view" true]
  file mkdir [file dirname $::image]
  save_image -area $::area -width 640 {*}$options $::image
}

gui::show draw_picture false
