# =============================================================================
# egress_sched.shift.sdc  Shift constraints as the block has them
# =============================================================================

source constraints/egress_sched.shift.sdc
