#==============================================================================
# tile.tcl   Functional change on the routed tile
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] edit.tcl]

set design sched_tile
set dir    [level_dir $design]
set start  [env_or ECO_START build/$design/final.odb]
set cone   [env_or ECO_CONE $dir/cone.txt]
set sdc    [env_or SDC constraints/$design.func.sdc]

define_corners slow fast
foreach corner {slow fast} {
  read_level_libs $design $corner $corner
}
read_db $start
set_thread_count $thread_count
set_wire_values
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
set_cell_limits
read_sdc $sdc

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    error "the start database already holds ECO cell [$inst getName]"
  }
}

#------------------------------------------------------------------------------
# Cone of the patched netlist
#------------------------------------------------------------------------------
remove_fillers
set start_cells [cell_snapshot]
global_route -start_incremental

read_cone $cone
lassign [copy_cone] new_registers changed_registers
set removed [sweep_dead_cells]
puts "eco: [llength $new_registers] new registers, [llength $changed_registers] changed, [llength $removed] dead cells removed"
foreach name $removed {
  puts "eco removed: $name"
}

#------------------------------------------------------------------------------
# Placement of the new cells
#------------------------------------------------------------------------------
# Every cell of the start database is locked while the new ones are
# legalized, so that none of them moves.
seed_new_cells
legalize_new_cells

#------------------------------------------------------------------------------
# Clock and scan
#------------------------------------------------------------------------------
foreach register $new_registers {
  set leaf [nearest_free_leaf $register]
  connect_pin $register CLK $leaf
  puts "eco clock: [$register getName] on [$leaf getName]"
  lassign [insert_into_chain $register $leaf] chain before after
  puts "eco scan: [$register getName] into the chain from $chain, between $before and $after"
}
set lengths [chain_lengths]
write_chain_report $design [list clk [scan_port_pairs] $lengths]
puts "scan chains: [llength $lengths], flops from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
legalize_new_cells

#------------------------------------------------------------------------------
# Repair of the touched paths
#------------------------------------------------------------------------------
# Placement estimates are used for the touched nets alone. A touched end that
# misses the hold margin takes a delay cell in front of its pin.
estimate_parasitics -placement
read_clocked_sdc $sdc
set ends [touched_ends $new_registers $changed_registers]
repair_touched_hold $ends
legalize_new_cells
estimate_parasitics -placement
report_touched_ends $ends placed

#------------------------------------------------------------------------------
# Routing of the touched nets
#------------------------------------------------------------------------------
set rerouted [unroute_touched_nets]
global_route -end_incremental
puts "nets routed again: $rerouted"
route_in_detail $design $dir/reports/eco_drc.rpt

#------------------------------------------------------------------------------
# Fill and save
#------------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage $design final

drt::check_drc -output_file $dir/reports/final_drc.rpt
puts "router violations: [count_markers $dir/reports/final_drc.rpt] after fill"

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------
report_eco_cells $start_cells $dir/reports/eco_cells.txt
write_extraction $dir final
read_spef $dir/final.spef
read_clocked_sdc $sdc
report_touched_ends $ends routed
report_corner_slack $design eco_final
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $dir/reports/eco_hold.rpt
report_design_area
