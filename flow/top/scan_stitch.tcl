#==============================================================================
# scan_stitch.tcl   Block scan chains, one clock domain each
#==============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set design egress_sched
load_stage $design global_place slow ""
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Chain ports of the block's own flops
#------------------------------------------------------------------------------
# The tiles' chains run straight from their scan ports. The block's own
# chains take the scan inputs that drive nothing yet, and the last of them
# carries the ring_clk flops.
set own_ports {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend own_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
}
set ring_ports [lrange $own_ports end end]
set core_ports [lrange $own_ports 0 end-1]

#------------------------------------------------------------------------------
# Clock domain of each flop
#------------------------------------------------------------------------------
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch [clock_port [$flop findITerm CLK]] {
    clk      { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default  { error "[$flop getName] is clocked by neither clk nor ring_clk" }
  }
}

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
set core_lengths [stitch_chains $core_flops $core_ports]
set ring_lengths [stitch_chains $ring_flops $ring_ports]
remove_dangling_ties
global_connect
write_chain_report $design [list clk $core_ports $core_lengths ring_clk $ring_ports $ring_lengths]
puts "scan chains: clk [join $core_lengths /], ring_clk [join $ring_lengths /]"

save_stage $design scan_stitch
