===============================
008 Post-route Repair Stage
===============================

Post-route repair became a stage of its own at both levels (commit 9eaa102).
Detailed routing now ends after the antenna check and saves
``detail_route.odb`` with its extracted wires. The ``eco`` stage
(``flow/tile/eco.tcl``, ``flow/top/eco.tcl``) reads that database and its
SPEF, repairs slew, capacitance, fanout, setup and hold at the slow and fast
corners, removes the wires of every net on a cell that it adds, sizes or
moves, routes those nets again, extracts once more and saves ``eco.odb``.
Fill, the final database, the GDS and the views follow from it. Later
functional and metal-only changes are to be made on that database.

1 Stage at Work on Hold Misses
==============================

To show the stage repairing a routed database with real misses, the tile was
built once in a separate build folder with ``PRE_ROUTE_HOLD=0``, which leaves
out the hold repair after the clock tree and at global route. The routed
database then missed hold at 1,505 endpoints, nearly all of them scan hops
between neighbouring entry registers. The commands were these (commit
9eaa102):

.. code-block:: sh

   make eco-tile   THREADS=4 BUILD_DIR=/var/cache/eco_demo PRE_ROUTE_HOLD=0
   make final-tile THREADS=4 BUILD_DIR=/var/cache/eco_demo PRE_ROUTE_HOLD=0

The stage's figures before and after the repair are given in the table below,
in ps, from its own timing on extracted wires.

=================================  ===============  ===============
Figure                             Routed database  After the stage
=================================  ===============  ===============
Hold WNS, FF                       -21.2            +5.9
Hold TNS, FF                       -1,623.3         0.0
Hold WNS, SS                       -31.0            +18.7
Setup WNS, SS                      +24.3            +24.3
Slew, capacitance, fanout misses   0                0
Hold buffers                       18               2,228
Nets routed again                  (none)           4,253
Router violations                  0                0, and 0 after fill
Placed cells, taps left out        33,869           36,079
=================================  ===============  ===============

The log lines of the repair were these:

.. code-block:: text

   slack eco_before fast   204.0   0.0   -21.2   -1623.3
   Found 1505 endpoints with hold violations.
   Inserted 2210 hold buffers.
   nets routed again: 4253
   router violations: 0
   slack eco_after fast    203.8   0.0     5.9       0.0

Hold at FF ends at +5.9 ps after the 8 ps uncertainty, just under the flow's
6 ps margin. The stage took 20 s. No net outside the touched ones was routed
again, and setup did not move.

2 Stage in the Normal Flow
==========================

In the normal flow the hold repair at the clock tree and at global route has
already run, so the stage finds no hold miss. It pads the endpoints that meet
hold by less than the flow's 6 ps margin, since flat timing reads hold inside
a tile a few ps worse than the tile alone. At the block it also buffers one
long wire. The figures are given below, in ps, for the layout of commit
6172ea9 and later, which run 009 signs off.

=====================  ==================  ==================
Figure                 Tile                Block
=====================  ==================  ==================
Hold WNS, FF, before   +6.3                +7.2
Hold WNS, FF, after    +8.8                +10.4
Setup WNS, SS, before  +25.4               +54.4
Setup WNS, SS, after   +25.4               +54.4
Buffers added          537 hold            96 hold, 10 on a long wire
Cells resized          25                  77
Nets routed again      1,124               356
Router violations      0                   0
=====================  ==================  ==================

The tile's routed layout is the same as before the stage was split off, to
the last shape, because the stage makes the same repair that detailed
routing made before. The slack above is the flow's own. At the tile its setup
figure lies 17.6 ps below the sign-off's (run 009, section 4).

3 Unchecked
===========

The stage has not yet met a setup, slew or capacitance miss on a routed
database, so those repairs are shown only by the block's long wire. A
functional change would need the copied fan-in cones that the flow does not
write yet.
