#==============================================================================
# scan_stitch.tcl   Tile scan chains stitched by location
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design sched_tile
load_stage $design global_place slow ""

set block [ord::get_db_block]
set chain_ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
}

set lengths [stitch_chains [scan_flops] $chain_ports]
remove_dangling_ties
global_connect
write_chain_report $design [list clk $chain_ports $lengths]
puts "scan chains: [llength $lengths], flops from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

save_stage $design scan_stitch
