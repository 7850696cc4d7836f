===========================
007 Whole Sign-off, Block
===========================

The sign-off command ran in full on the routed block twice, each time at
eight threads from a clean checkout, after the tile's passing run (run 006).
The first run found three faults, which were mended, and the second ended in
``SIGNOFF PASS``.

1 First Run
===========

The first run (commit 652c7ac, about 59 minutes) passed 26 checks and failed
three. Its verdict line and failures are below.

.. code-block:: text

   SIGNOFF FAIL egress_sched (not signed off): 26 passed; failed: structure,
   crossings, electrical

   fail constant_output: 6 constant outputs not listed under [[allow]]
     what = "constant_output": ring_out_data[16], ring_out_data[17], ...
   fail unread_input: 8 unread inputs not listed under [[allow]]
     what = "unread_input": ring_in_data[16], ring_in_data[17], ...
   fail unlisted/func: 43 crossings with no [[crossing]] entry:
     u_ring_master.acknowledge (clk) to u_ring_master.u_acknowledge_sync.capture
     (ring_clk), ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between:
     ring_rst_n, rst_n

The causes and fixes were these:

- The reserved bits of the ring words are ignored (request bits 23:16) or
  zero (reply bits 21:16) by the interface. They are now listed under
  ``[[allow]]`` with that reason (commit 8b9635e).
- The ring handshake's crossings had no entry in the configuration. The
  request, acknowledge and core-ready levels are now listed as synchronizers,
  and the request word and reply data as held words qualified by them (commit
  98f5d1f).
- Setup repair after the clock tree removed the buffers that the tree stage
  puts behind ``rst_n`` and ``ring_rst_n``, since no path needed them. The
  block's port buffers are now marked to be kept (commits e948b0a and
  8d6186c; the first looked them up by their exact name, which the tool
  extends with a number). The layout changed from the tree on: setup at the
  slow corner went from +31.8 to +49.1 ps in the flow's own timing, hold at
  the fast corner from +11.0 to +10.9 ps, and the placed cells from 21,630 to
  21,352.

2 Second Run
============

The second run (commit afece06, about 62 minutes, with the command's
``--record``) passed every check. The machine held at most 24.9 GB in use
during it, the other work on it included. Its verdict line and main figures
are below.

.. code-block:: text

   SIGNOFF PASS egress_sched: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

===================================  ======================
Figure                               Value
===================================  ======================
Setup slack, functional, SS          +54.2 ps
Hold slack, functional, FF           +11.1 ps
Hold slack, functional, SS           +31.5 ps
Setup slack, shift, SS               +617.7 ps
Clock latency, SS (mean)             506.4 ps
Clock skew, SS (block's registers)   23.8 ps
Port skew, SS                        5.7 ps
Placed cells                         21,352
Cell area                            2,783.2 um2
Utilization, tiles included          71.8%
Wire length                          306,036 um
Router violations                    0
DRC violations (judged rules)        0
Power, workload, TT                  85.2 mW, 70.9 mW of it in the tiles
Static IR drop, worst net (VSS)      4.55 mV (0.650%)
Lines and branches covered           100%, 100%
Mutants caught, all and control      28 of 30, 20 of 20
Benches                              600.24 Mpps a port, latency 8 cycles
===================================  ======================

The block's limit on the static drop is 1.8% at the measured power, its
share of the specification's 3% at 1.25 times that power. With the tile's
own 0.261%, the worst cell sees at most 0.911% at the measured power, or
1.14% at 1.25 times.

3 Notes of the Runs
===================

The command's notes say what it left out or estimated:

- The block is timed by the tile's Liberty views as given, not flat, and the
  tiles are traced to their pins and not checked inside. Flat timing across
  the hierarchy is the project's own script (section 4).
- Each tile counts with the 8.862 mW of its own run's power.
- The DRC deck ran on 225 of the die's 1,125 windows. Markers in 15 rules
  that stock blocks break too are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves the slow and the fast corner.
- ``rst_n`` and ``ring_rst_n`` are timed by their delay bound alone, with no
  port budget, as the specification has none for them.
- Two mutant survivors (10 and 13) change only when a tile's clock gate
  writes or which phase a tree stage loads; no port shows them (run 004).

4 Own Scripts
=============

The project's own scripts ran on the layout of the second run, commit
afece06. Each passed. Flat timing links both routed netlists and reads each
tile's SPEF under its instance. Its summary is below, in ps.

.. code-block:: text

   corner  mode    setup WNS  setup TNS  hold WNS  hold TNS  across setup  across hold
   slow    func         25.4        0.0      24.1       0.0          94.8         51.4
   slow    shift       613.9        0.0      24.1       0.0        5595.0         51.4
   fast    func        216.1        0.0       8.8       0.0         259.5         19.0
   fast    shift       719.7        0.0       8.8       0.0        5759.7         19.0

"Across" is the worst path through a tile pin. The worst setup path lies in
the comparator tree of a tile (a best rank register of S2 to a best offset
register), and the worst hold path is a scan hop between two entries of a
tile. No path fails flat that passes at its level, and hold inside a tile
reads the same flat as alone (8.8 ps).

The clock arrival at all 82,930 registers of the block, tiles included,
is below in ps. Arrival is the midpoint of the early and late value.

.. code-block:: text

   corner   registers  least   mean  greatest  skew
   slow         82930  473.6  487.6     506.0  32.5
   typical      82930  358.0  369.7     386.9  28.9
   fast         82930  292.7  303.3     319.7  27.0

===================  ===============================================================
Script               Result
===================  ===============================================================
Scan shift           76 chains: 72 through the tiles, each tile modelled by two
                     flops a chain, 3 of 950 flops on ``clk`` and 59 on
                     ``ring_clk``, every bit out as shifted in
Reset X check        800 cycles, 3,370 descriptors, no control output unknown
SLVT share           2,124 of 21,352 cells, 9.95%
Floorplan check      0 rules failed
Route gate           every item passes in both modes at both corners
===================  ===============================================================

The block's IR maps are ``doc/images/ir_egress_sched_VDD.png`` and
``ir_egress_sched_VSS.png``, fed at the bump feed points.
