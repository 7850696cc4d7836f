#==============================================================================
# unroute_net.tcl   Routed tile with the wires of one net removed
#==============================================================================
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# First signal net with two or more pins and wires
set victim ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "no routed signal net in $::env(CASE_IN)"
}

odb::dbWire_destroy [$victim getWire]
puts "case: wires of [$victim getName] removed"
write_db $::env(CASE_OUT)
