==========================================
Egress Scheduler Integration Notes
==========================================

1 Design
========

``egress_sched`` is the egress scheduler of one pipe. It holds eight copies of
the hardened tile ``sched_tile`` in a 4 x 2 array and the shared logic around
them, and it is delivered as one hard block in ASAP7. The outline, pin sides
and tile arrangement below are fixed from the RTL freeze on. The views for
the chip top come from release 2.1, one layout built for a core clock of
1.3 GHz (769 ps) and signed off at 1.3 GHz and at 1.2 GHz (833 ps). Release
2.1 changes the ring master's reply timing and power-up behaviour (section
7 and doc/interface.rst, section 3.2) and lays the block out again; the
tile and its views are those of release 2.0. The outline, pins, pin order,
tile arrangement, power grid and scan ports are those of release 1.3, as
release 1.1 fixed them, and ``make release-compare`` shows them unchanged
against release 1.3's routed levels, so the chip top's floorplan and grid
stand. Figures in these notes come from release 2.1's sign-off, run 019,
unless another run is named. Release 2.0 (commit d4a7d63, run 018),
release 1.3
(commit fc55d0b, run 015), 1.2 (commit c45913a, run 013) and 1.1 (commit
9f139c4, run 011) build from their own commits.

2 Outlines
==========

Both outlines are given in the table below. The block's sides are multiples of
50 um and its lower left corner lies on the bump lattice.

============  ==========  ==========  =============================
Level         Width       Height      Routing layers
============  ==========  ==========  =============================
egress_sched  450.000 um  250.000 um  M1 to M7, M8 and M9 for power
sched_tile    96.768 um   99.090 um   M1 to M6
============  ==========  ==========  =============================

3 Tile Arrangement
==================

The tiles are placed as below, with the origins measured from the block's
lower left corner. The south row is unmirrored and the north row is mirrored
about the x axis, so that the pins of every tile face the nearer long edge.
The channels between tile columns and between the rows are 6.912 um wide.

=====  ============  ============  ============  ============
Row    Column 0      Column 1      Column 2      Column 3
=====  ============  ============  ============  ============
North  ``u_tile_4``  ``u_tile_5``  ``u_tile_6``  ``u_tile_7``
       MX at         MX at         MX at         MX at
       (24.192,      (127.872,     (231.552,     (335.232,
       128.412)      128.412)      128.412)      128.412)
South  ``u_tile_0``  ``u_tile_1``  ``u_tile_2``  ``u_tile_3``
       R0 at         R0 at         R0 at         R0 at
       (24.192,      (127.872,     (231.552,     (335.232,
       22.410)       22.410)       22.410)       22.410)
=====  ============  ============  ============  ============

Tile ``u_tile_N`` serves enqueue link N and dequeue link N. Every signal and
the clock pin of the tile lie on its south edge, on M4 and M5.

4 Block Pins
============

The pins are spread evenly over their stretch of the edge, in the order given
in the table below. Bus bits run from bit 0 upwards. Link N is the group
``enq_valid[N]``, ``enq_data[44N+43:44N]``, ``enq_ready[N]`` on the west edge
and ``deq_valid[N]``, ``deq_tag[12N+11:12N]``, ``deq_credit[N]``,
``deq_credit_ready[N]`` on the east edge.

========================  =====================================================  =====
Edge and stretch          Pins, in order from south to north or west to east     Layer
========================  =====================================================  =====
West, lower half          ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,      M4
                          ``ts_now``, ``ring_in_valid``, ``ring_in_data``,
                          enqueue links 0 to 3
West, upper half          Enqueue links 4 to 7, ``ring_out_valid``,              M4
                          ``ring_out_data``
East, lower half          Dequeue links 0 to 3                                   M4
East, upper half          Dequeue links 4 to 7                                   M4
South, under west column  ``scan_en``, then ``scan_in`` and ``scan_out`` of      M5
                          the block's own chains, in pairs
South, under each column  ``scan_in`` and ``scan_out`` of the chains of the      M5
                          column's south tile, then of its north tile, in pairs
========================  =====================================================  =====

Pins keep 2 um from the block's corners.

5 Clocks
========

5.1 Entry
---------

``clk`` and ``ts_now`` enter at the southwest corner, at the south end of the
west edge, where the pipe's clock root and time base lie beside the queue
manager. The block's clock trunk starts there and reaches the eight tile clock
pins with equal delay. ``ring_clk`` enters beside ``clk`` and has a small tree
of its own in the west column.

5.2 Insertion delay
-------------------

The chip top balances its tree to the insertion delay below, from ``clk`` to
every register clock pin of the block, the tiles' included, in ps. Each
arrival is the midpoint of its early and late value under the 5% OCV
derates. The figures come from the project's clock script on both routed
netlists with every tile's SPEF (``make clock-hierarchy``). The tree is the
same at both grades.

======  =====  =====  ========  ====
Corner  Least  Mean   Greatest  Skew
======  =====  =====  ========  ====
SS      482.9  494.0  521.2     38.3
TT      369.2  379.2  400.8     31.6
FF      303.4  313.8  332.1     28.7
======  =====  =====  ========  ====

The specification allows at most 650 ps of insertion and 120 ps of skew at
SS. The block's Liberty views carry the insertion delay of their corner in
their arcs, so a chip top that times the block by its views balances to the
same figures.

6 Port Budgets
==============

The port budgets are those of section 9.1 of the specification and are given
again below. Each counts from the mean clock arrival at the block's
registers, which for ``clk`` is the mean of section 5.2.

=============================  ========================  =====================
Ports                          Budget at the port        Clock
=============================  ========================  =====================
``enq_*`` inputs and outputs   375 ps                    ``clk``
``deq_*`` inputs and outputs   420 ps                    ``clk``
``ts_now``                     330 ps                    ``clk``
``ring_in_*``, ``ring_out_*``  2.5 ns                    ``ring_clk``
``scan_*``, functional mode    40% of the period         the chain's clock
``scan_*``, shift mode         40% of 10 ns              ``clk``, ``ring_clk``
``rst_n``, ``ring_rst_n``      one period, from the pin  none
=============================  ========================  =====================

The resets are bounded by ``set_max_delay`` of one period from the pin to
their synchronizers, with no clock latency counted and no hold check. The
chip top should time them in the same way, or as false paths behind its own
reset synchronizers. Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver
and every output with a 10 fF load.

7 Reset at the Ports
====================

The two domains are reset apart, as section 7 of the specification sets out.
At power-up the two resets may come in any order. ``rst_n`` must then stay
low for at least 24 rising edges of ``clk`` (specification, section 7.2), and
later core resets need only span a rising edge of ``clk``. ``ring_clk`` may
stay stopped until after ``rst_n`` rises, or stop later while no ring access
is open.
``ring_rst_n`` must stay low until ``ring_clk`` has run at power-up, since the
ring port answers words as specified only after a ring reset that spans a
rising edge of a running ``ring_clk``. What each
reset shows at the ports is given below.

=======================  ==================================================================
Event                    Seen at the ports
=======================  ==================================================================
``rst_n`` falls          Outputs may still change for two cycles. ``enq_ready`` and
                         ``deq_credit_ready`` of every link are low from the third rising
                         edge of ``clk`` on. Held descriptors and credits are lost.
``rst_n`` rises          ``enq_ready`` and ``deq_credit_ready`` rise together on every link
                         in the fifth cycle after the core logic leaves reset. The first
                         transfer in that cycle is taken. Egress grants its free space
                         again from that rise, since the tiles then hold no credit.
Ring access, core reset  The reply word comes back "not executed". An access in flight
                         when ``rst_n`` falls ends no later than the fourth ring cycle
                         after it, executed if it was already acknowledged, else "not
                         executed".
``ring_rst_n`` low       Words at the first two rising edges of ``ring_clk`` are still
                         handled, and ``ring_in`` is then ignored. An access in flight ends
                         without a reply. The core side and all traffic are not affected.
``ring_rst_n`` rises     The first word is taken in the ring cycle that ends with the
                         third rising edge of ``ring_clk``, or up to two ring cycles later
                         if the reset ended an open access.
=======================  ==================================================================

8 Scan
======

Every flop is scanned. ``scan_en`` high shifts every chain and opens every
clock gate. Shift runs at 100 MHz on ``clk`` (``scan_clk`` in the shift mode
SDC), and on ``ring_clk`` for the ring chain. The chains are given below.

===============  ======================================  ==============  ============
Chains           Inputs and outputs                      Flops each      Clock
===============  ======================================  ==============  ============
Tile N, chain k  ``scan_in[9N+k]``, ``scan_out[9N+k]``,  1,112 or 1,113  ``clk``
                 N from 0 to 7, k from 0 to 8
Block's own      ``scan_in[72]`` to ``[74]``,            958             ``clk``
                 ``scan_out[72]`` to ``[74]``
Ring             ``scan_in[75]``, ``scan_out[75]``       84              ``ring_clk``
===============  ======================================  ==============  ============

ASAP7's scan flops have only QN, so the chains invert from flop to flop. A
pattern generator reads the chain order and polarity from the routed
netlists of the hand-off (``sched_tile.v``, ``egress_sched.v``), which are
the only source of the order. Since release 1.1 the tile's chains are
stitched again behind its clock tree, leaf by leaf and clock gate by clock
gate, so their order is not that of release 1.0, nor one that follows the
flops' places. Release 1.3 is stitched afresh on its new layout, so its
order is not that of release 1.2 either, and release 2.0 is stitched afresh
on its own layout, so its order is not that of release 1.3. Release 2.1
keeps the tile's chains of release 2.0 and stitches the block's afresh. The
tile's ports, chain count and lengths are unchanged from release 1.2: its
10,011 flops, the ERRORS flop ``u_ring_node.credit_overflow`` among them,
fill three chains of 1,113 and six of 1,112. The block's own chains hold 49
flops more than in release 2.0, the ring master's late reply register and
its core-ready hold, with the same ports. In functional mode ``scan_en`` must be held
low, and the scan ports are static.

9 Bumps and Power
=================

The chip top places a 50 um checkerboard of bumps over the whole outline. Bump
(i, j) is centred at x = 25 + 50i um and y = 25 + 50j um from the block's lower
left corner, VDD where i + j is even and VSS where it is odd, with i from 0 to 8
and j from 0 to 4. Each bump lands on the block's M9 straps with a 20 um pad.
The block has one supply pair, VDD and VSS, and nothing inside is power gated.

The power and static IR drop at the peak workload, at TT, are given below
for each grade. The activity comes from the workload run of each level's
testbench (``test=workload``: every tile full, random ranks, send times that
change eligibility every cycle, full-rate enqueue and dequeue on every link)
at the grade's clock period, run on the routed netlist without cell delays,
so glitch power is left out.

============  =======  =======  ===============  =====================  =====
Level         Grade    Power    Annotated pins   Worst static drop      Limit
============  =======  =======  ===============  =====================  =====
sched_tile    1.3 GHz  9.51 mW  100% of 168,426  0.306% (2.14 mV, VDD)  0.6%
sched_tile    1.2 GHz  8.79 mW  100% of 168,426  0.282% (1.98 mV, VDD)  0.6%
egress_sched  1.3 GHz  90.9 mW  100% of 58,959   0.639% (4.47 mV, VSS)  1.8%
egress_sched  1.2 GHz  84.0 mW  100% of 58,959   0.591% (4.14 mV, VSS)  1.8%
============  =======  =======  ===============  =====================  =====

The block's figure includes the eight tiles at the power of their own run at
the same grade. The tile is fed at its M6 pin shapes and the block at the
bump pads, so the two drops add. Their sum is 0.945% at the measured power
of the 1.3 GHz grade, and 1.18% at 1.25 times that power, against the
specification's 3% (0.873% and 1.09% at 1.2 GHz).

The maps below show the drop of each net, tile first, from the voltage tables
of the 1.3 GHz grade's runs in run 019 at TT, whose workload draws the most
power. ``make ir-maps`` draws each
map 1040 pixels wide, with a
colour scale in mV and a title that gives the level, net, corner, power and
worst drop, and marks the worst pin with a cross.

.. figure:: images/ir_sched_tile_VDD.png
   :width: 640

   sched_tile, VDD, TT, 9.51 mW at 1.3 GHz, run 019. Worst drop 2.14 mV.

.. figure:: images/ir_sched_tile_VSS.png
   :width: 640

   sched_tile, VSS, TT, 9.51 mW at 1.3 GHz, run 019. Worst rise 2.09 mV.

.. figure:: images/ir_egress_sched_VDD.png
   :width: 640

   egress_sched, VDD, TT, 90.9 mW with the tiles at 1.3 GHz, run 019. Worst
   drop 4.39 mV.

.. figure:: images/ir_egress_sched_VSS.png
   :width: 640

   egress_sched, VSS, TT, 90.9 mW with the tiles at 1.3 GHz, run 019. Worst
   rise 4.47 mV.

10 Views
========

``make handoff`` gathers the views of both levels into ``build/handoff/``, a
folder for each level, from the routed levels of release 2.1. The block's
views are new with its new layout; the tile's are those of release 2.0. The LEFs keep the outline and every pin of release
1.1. Each view and what it was checked against are given below.

=============================  =====================================  =========================================
File                           Contents                               Checked against
=============================  =====================================  =========================================
``LEVEL.gds``                  Layout, the block's with the tile's    Sign-off DRC on sampled windows, and the
                               merged in                              database's wires, cells, opens and shorts
``LEVEL.lef``                  Abstract with pins and blockages of    The tile's: the block's floorplan and
                               the used layers                        routing, which read it. The block's: not
                                                                      checked
``LEVEL_slow.lib`` and others  Timing views of the routed level at    The block's: ``make liberty-check``
                               SS, TT and FF                          against the routed block. The tile's: the
                                                                      block's sign-off, which times the tiles
                                                                      by them
``LEVEL.v``                    Routed netlist, without taps and fill  Equivalence with the RTL (scan held off),
                                                                      gate simulation of every bench test
``LEVEL.spef``                 Parasitics by OpenROAD's extraction    Equal in every net's capacitance and
                               with the platform's via resistances    resistance to the sign-off's SS extraction
                                                                      on the tile of run 017
``LEVEL.MODE.sdc``             Constraints of the functional and      Setup and hold at SS and FF against the
                               scan shift modes at 1.2 GHz,           original SDC, equal within 0.1 ps
                               stand-alone
``LEVEL_1300.MODE.sdc``        The same at 1.3 GHz                    As above
``LEVEL.ir_drop.csv``          Static IR drop of every instance at    Its instances against the routed DEF's,
                               TT, from the 1.3 GHz sign-off run      and that DEF against the one signed off
=============================  =====================================  =========================================

One set of GDS, LEF, Liberty, netlist, SPEF and IR drop files serves both
grades, since both are signed off on the same layout. Only the SDCs differ
between the grades: the core period (769 or 833 ps), the crossing and
shift-mode bounds that follow it, and the scan port budgets of functional
mode, which are 40% of it. The port budgets of the ``clk`` ports are the
same in picoseconds at both grades (section 6).

The timing views were written one corner a session from the 1.3 GHz
functional SDC without its driving cells, so their arcs hold no driving cell. They carry the
5% OCV derates in their setup and hold constraints but not in their
clock-to-output arcs, and no clock uncertainty. The chip top adds its own
uncertainty and its derate on the views' output delays.

The SDCs stand alone. Each port delay counts from the register clock pin
whose arrival is nearest the mean arrival at that corner, spelled out for
each corner. The reader sets ``handoff_corner`` to ``slow``, ``typical`` or
``fast`` before reading the file, which stops with an error otherwise. A
table at the head of each file gives the mean arrival and the reference pin
of every clock and corner, and the sums of the routed database and SPEF that
they were read from.

The IR drop file holds one row for each instance of the routed DEF, fill
and taps included, read from the voltage tables of the level's sign-off run
at TT. Comment lines at its head give the level, corner, power, supply, the
run's folder and the SHA-256 of the layout. Its columns are given below.

==================  ====================================================
Column              Contents
==================  ====================================================
``instance``        Instance name as in the DEF
``x_um``, ``y_um``  Centre of the instance's supply pins, in um
``vdd_drop_mv``     Worst VDD drop below the supply over its pins, in mV
``vss_rise_mv``     Worst VSS rise above 0 V over its pins, in mV
==================  ====================================================

At the block each tile is a single row, read at one point of the block's grid
near the tile's centre. A cell inside a tile sees that row's drop added to
its own row in the tile's file, as the worst drops in section 9 add. The file
is written only when every placed instance appears in both voltage tables and
no other instance does, and when the DEF is the one that the sign-off report
lists. ``make handoff-ir-bad`` shows the check refusing a VDD table with one
instance renamed.

The Liberty check compares, at each corner, the setup and hold that the
block's views give at every input with the routed block's own timing of the
same path, and the clock-to-output delay of every output. A difference passes
within the larger of 2 ps and 1% of the arc. The largest difference of each
port group is given below, in ps, view less routed block. The views time
every input's setup with all outputs at their largest load, so each output
whose net also feeds cells inside the block has a buffer of its own beside
its pin (16 outputs, run 010). The views also count no wire between the last
cell and an output pin, so since release 1.3 every output whose driver
stands more than 20 um from its pin gets a buffer beside the pin in the
block's post-route repair (six scan outputs in run 015, 21 outputs on the
layout of release 2.0). The figures below are those of release 2.1's views
(run 019). One arc misses the check's tolerance: ``scan_out[75]``, the ring
chain's output, early rise at SS, 2.82 ps against 2.54 ps. Its driver, a
``BUFx2`` 9.7 um from the pin, stands inside the 20 um at which the repair
adds a pin buffer, and the view counts none of that wire. The view gives
the arc 2.82 ps earlier than the routed block, which errs on the safe side
for a hold check at the chip top, and the scan ports are static in
functional mode. The views are written from the 1.3 GHz functional SDC, and the
block's 1.2 GHz sign-off times the tiles by the same tile views.

=======  ==========  =====  ====  ===========  ============
Corner   Ports       Setup  Hold  Late output  Early output
=======  ==========  =====  ====  ===========  ============
slow     enqueue      0.01  0.01         0.72          0.57
slow     credit       0.00  0.00         0.41          0.58
slow     dequeue         -     -         0.44          1.37
slow     time stamp   0.00  0.01            -             -
slow     ring         0.04  0.02         0.33          0.65
slow     scan         0.01  0.00         2.41          2.97
typical  enqueue      0.01  0.01         0.58          0.49
typical  credit       0.00  0.00         0.53          0.49
typical  dequeue         -     -         0.52          0.95
typical  time stamp   0.00  0.01            -             -
typical  ring         0.04  0.01         0.33          0.45
typical  scan         0.01  0.01         1.64          1.91
fast     enqueue      0.01  0.01         0.50          0.34
fast     credit       0.01  0.00         0.49          0.37
fast     dequeue         -     -         0.45          0.69
fast     time stamp   0.00  0.00            -             -
fast     ring         0.02  0.01         0.26          0.35
fast     scan         0.01  0.01         1.16          1.40
=======  ==========  =====  ====  ===========  ============

11 Register ERRORS
==================

From release 1.2 on, each tile holds the register ERRORS at ring address 0x6,
in the RTL from release 1.3 on
(doc/interface.rst, section 4). Its bit 0, CREDIT_OVERFLOW, is set when a
tile drops a credit because its count stands at 63 with no tag extracted,
which means that egress and the tile disagree on that link's credits. A ring
write with bit 0 at 1 clears it, and only the core reset clears it otherwise.
No port, pin, clock, mode, timing budget or scan port of either level
changed, and the ring master passes the address as it passes the others.

A clearing write whose access ends without an executed reply, because a
reset came, may have executed. Software reads ERRORS before it repeats such a
write, since the repeat could clear an overflow that came after the first.

12 Open Items
=============

- The sign-off's DRC runs on sampled windows (36 of 100 at the tile, 225 of
  1,125 at the block), and ASAP7 has no LVS deck that extracts devices.
- The block's hold is repaired to 6 ps past the uncertainty with no further
  padding but at its ``clk`` inputs, so its worst hold slack at FF is +8.0
  ps (+7.4 ps flat), against +10.4 ps in release 1.0. The chip top's own
  uncertainty and margin on the block's ports come on top of the views' arcs.
- The 1.3 GHz grade's thinnest margin is flat setup at SS, +16.6 ps, on a
  tile path between an entry's rank flop and a tree stage register, read by
  the router's timer, which reads such paths a few ps lower than the
  sign-off (+22.2 ps at the tile alone, +36.6 ps at the block alone).
- The first ring word after a core reset can be taken one ring cycle after
  the third ring edge that follows the rise of ``deq_credit_ready``, in
  about one ring phase in forty, because the core-ready level reaches the
  ring side's synchronizer within its setup time there (review R42).
  Software that times its first access after a core reset should repeat a
  refused word, as for any other refusal.
- The tile's Liberty views are checked only through the block's sign-off,
  which times the tiles by them.
- One set of RC rules serves every corner.
