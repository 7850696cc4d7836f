#==============================================================================
# cts.tcl   Clock tree, port budgets and repair of the tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
set sdc    [env_or SDC constraints/$design.func.sdc]
load_stage $design placed {slow fast} $sdc

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
buffer_bare_inputs
detailed_placement
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
clock_tree_synthesis
report_cts -out_file [level_dir $design]/reports/cts.txt

#------------------------------------------------------------------------------
# Scan chains in tree order
#------------------------------------------------------------------------------
lassign [count_scan_crossings] hops leaf_crossings root_crossings longest long
puts "scan hops by location: $hops, $leaf_crossings across leaves, $root_crossings across clock roots, $long over $chain_band um, longest $longest um"

set chain_ports [scan_port_pairs]
set lengths [restitch_chains_by_clock [scan_flops] $chain_ports]
remove_dangling_ties
write_chain_report $design [list clk $chain_ports $lengths]
puts "scan chains: [llength $lengths], flops from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

lassign [count_scan_crossings] hops leaf_crossings root_crossings longest long
puts "scan hops by clock tree: $hops, $leaf_crossings across leaves, $root_crossings across clock roots, $long over $chain_band um, longest $longest um"
detailed_placement

estimate_parasitics -placement
read_clocked_sdc $sdc

#------------------------------------------------------------------------------
# Setup and hold repair
#------------------------------------------------------------------------------
repair_timing -setup
if {$pre_route_hold} {
  repair_hold
}

#------------------------------------------------------------------------------
# Legalization
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_clock_arrivals $design cts slow
report_corner_slack $design cts
report_clock_skew -digits 1 > [level_dir $design]/reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > [level_dir $design]/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > [level_dir $design]/reports/cts_hold.rpt
report_design_area

save_stage $design cts
