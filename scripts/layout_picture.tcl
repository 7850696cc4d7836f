#==============================================================================
# layout_picture.tcl   Small PNG of a placed or routed level
#==============================================================================
# Expects picture(def), picture(image), picture(lefs) and picture(width) from
# the level's picture stage.

foreach lef $picture(lefs) {
  read_lef $lef
}
read_def $picture(def)

#------------------------------------------------------------------------------
# Display
#------------------------------------------------------------------------------
# Standard cells are far below a pixel at this size and would not be drawn,
# so they are highlighted, registers apart from logic. Highlights exist only
# in the viewer, so the picture is taken inside it.
proc draw_picture {} {
  upvar #0 picture picture
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    gui::highlight_inst [$inst getName] [expr {[$master isSequential] ? 1 : 2}]
  }

  set options {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  lappend options -display_option {Misc/Instances/Names true}
  lappend options -display_option {Misc/Instances/Pins false}
  lappend options -display_option {Misc/Regions false}
  lappend options -display_option [list "Misc/Detailed view" true]

  file mkdir [file dirname $picture(image)]
  save_image -width $picture(width) {*}$options $picture(image)
}

#------------------------------------------------------------------------------
# Image
#------------------------------------------------------------------------------
gui::show draw_picture false
