#==============================================================================
# layout_hooks.tcl   Router options beyond OpenROAD's own commands
#==============================================================================

# Hold repair that pads no end meeting the margin
set hold_repair_unpadded {-hold_missed_only}
