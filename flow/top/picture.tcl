#==============================================================================
# picture.tcl   Picture of the routed block
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
set picture(def)   [level_dir $design]/final.def
set picture(image) [env_or IMAGE_DIR doc/images]/$design.png
set picture(width) 800
set picture(lefs)  [concat $tech_lef [cell_lefs] [level_dir sched_tile]/sched_tile.lef]

source [file join $flow_dir .. scripts layout_picture.tcl]
