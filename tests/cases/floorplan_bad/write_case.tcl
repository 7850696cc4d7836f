#==============================================================================
# write_case.tcl   Small faulty tile for the floorplan check
#==============================================================================
# Writes a placed tile of three flops whose faults the check must find: a wide
# and low outline, a pin on the west edge, a flop left without scan, a scan
# chain that stops short of its output, and a supply pin away from the M7
# crossings.

set out [open [lindex $argv 0] w]

puts $out {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 8640 ) ;}

for {set row 0} {$row < 28} {incr row} {
  set y [expr {1080 + $row * 270}]
  set orient [expr {$row % 2 ? "FS" : "N"}]
  puts $out "ROW ROW_$row asap7sc7p5t 0 $y $orient DO 400 BY 1 STEP 54 0 ;"
}

puts $out {COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 10812 42 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 4332 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 15012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 16212 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -500 ) ( 60 500 ) + FIXED ( 7000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -272 -144 ) ( 272 144 ) + FIXED ( 7776 4000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - enq_valid ( PIN enq_valid ) ( flop_a D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) ( flop_b D ) + USE SIGNAL ;
    - data_0 ( flop_b QN ) ( flop_c D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN}

close $out
