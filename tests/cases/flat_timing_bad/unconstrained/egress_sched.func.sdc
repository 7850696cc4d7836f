# =============================================================================
# egress_sched.func.sdc  Functional constraints less one output delay
# =============================================================================

source constraints/egress_sched.func.sdc

# Reply valid left without its output delay, so one endpoint is unconstrained
unset_output_delay -clock ring_clk [get_ports ring_out_valid]
