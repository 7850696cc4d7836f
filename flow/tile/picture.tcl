#==============================================================================
# picture.tcl   Picture of the routed tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set picture(def)   [level_dir $design]/final.def
set picture(image) [env_or IMAGE_DIR doc/images]/$design.png
set picture(width) 600
set picture(lefs)  [concat $tech_lef [cell_lefs]]

source [file join $flow_dir .. scripts layout_picture.tcl]
