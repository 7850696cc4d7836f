==========================================
Egress Scheduler Integration Notes
==========================================

1 Design
========

``egress_sched`` is the egress scheduler of one pipe. It holds eight copies of
the hardened tile ``sched_tile`` in a 4 x 2 array and the shared logic around
them, and it is delivered as one hard block in ASAP7 for a core clock of
1.2 GHz. The outline, pin sides and tile arrangement below are fixed from the
RTL freeze on.

2 Outlines
==========

Both outlines are given in the table below. The block's sides are multiples of
50 um and its lower left corner lies on the bump lattice.

=============  =================  ==================  ======================
Level          Width              Height              Routing layers
=============  =================  ==================  ======================
egress_sched   450.000 um         250.000 um          M1 to M7, M8 and M9 for power
sched_tile     96.768 um          99.090 um           M1 to M6
=============  =================  ==================  ======================

3 Tile Arrangement
==================

The tiles are placed as below, with the origins measured from the block's
lower left corner. The south row is unmirrored and the north row is mirrored
about the x axis, so that the pins of every tile face the nearer long edge.
The channels between tile columns and between the rows are 6.912 um wide.

========  ===========  ===========  ===========  ===========
Row       Column 0     Column 1     Column 2     Column 3
========  ===========  ===========  ===========  ===========
North     ``u_tile_4`` ``u_tile_5`` ``u_tile_6`` ``u_tile_7``
          MX at        MX at        MX at        MX at
          (24.192,     (127.872,    (231.552,    (335.232,
          128.412)     128.412)     128.412)     128.412)
South     ``u_tile_0`` ``u_tile_1`` ``u_tile_2`` ``u_tile_3``
          R0 at        R0 at        R0 at        R0 at
          (24.192,     (127.872,    (231.552,    (335.232,
          22.410)      22.410)      22.410)      22.410)
========  ===========  ===========  ===========  ===========

Tile ``u_tile_N`` serves enqueue link N and dequeue link N. Every signal and
the clock pin of the tile lie on its south edge, on M4 and M5.

4 Block Pins
============

The pins are spread evenly over their stretch of the edge, in the order given
in the table below. Bus bits run from bit 0 upwards. Link N is the group
``enq_valid[N]``, ``enq_data[44N+43:44N]``, ``enq_ready[N]`` on the west edge
and ``deq_valid[N]``, ``deq_tag[12N+11:12N]``, ``deq_credit[N]``,
``deq_credit_ready[N]`` on the east edge.

=========================  ====================================================  =======
Edge and stretch           Pins, in order from south to north or west to east     Layer
=========================  ====================================================  =======
West, lower half           ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,      M4
                           ``ts_now``, ``ring_in_valid``, ``ring_in_data``,
                           enqueue links 0 to 3
West, upper half           Enqueue links 4 to 7, ``ring_out_valid``,              M4
                           ``ring_out_data``
East, lower half           Dequeue links 0 to 3                                   M4
East, upper half           Dequeue links 4 to 7                                   M4
South, under west column   ``scan_en``, then ``scan_in`` and ``scan_out`` of      M5
                           the block's own chains, in pairs
South, under each column   ``scan_in`` and ``scan_out`` of the chains of the      M5
                           column's south tile, then of its north tile, in pairs
=========================  ====================================================  =======

Pins keep 2 um from the block's corners. The port budgets are those of section
9.1 of the specification, counted from the mean clock arrival at the block's
registers.

5 Clock and Time Stamp Entry
============================

``clk`` and ``ts_now`` enter at the southwest corner, at the south end of the
west edge, where the pipe's clock root and time base lie beside the queue
manager. The block's clock trunk starts there and reaches the eight tile clock
pins with equal delay. The insertion delay from ``clk`` to the registers is at
most 650 ps at the slow corner and is to be balanced with the queue manager's
and egress' trees. ``ring_clk`` enters beside ``clk`` and has a small tree of its
own in the west column.

6 Bumps and Power
=================

The chip top places a 50 um checkerboard of bumps over the whole outline. Bump
(i, j) is centred at x = 25 + 50i um and y = 25 + 50j um from the block's lower
left corner, VDD where i + j is even and VSS where it is odd, with i from 0 to 8
and j from 0 to 4. Each bump lands on the block's M9 straps with a 20 um pad.
The block has one supply pair, VDD and VSS, and nothing inside is power gated.

7 Views
=======

``make handoff`` gathers the views of both levels into ``build/handoff/``, a
folder for each level, as listed below.

=================================  ==================================================
File                               Contents
=================================  ==================================================
``LEVEL.gds``                      Layout, the block's with the tile's merged in
``LEVEL.lef``                      Abstract with pins and blockages of the used layers
``LEVEL_slow.lib`` and others      Timing views of the routed level at SS, TT and FF
``LEVEL.v``                        Routed netlist, without taps and fill
``LEVEL.spef``                     Extracted parasitics of the routed level
``LEVEL.func.sdc``, ``.shift.sdc`` Constraints of the functional and scan shift modes
=================================  ==================================================

The timing views were written one corner a session from the functional SDC
without its driving cells. The SDCs source the sign-off command's helper for
the mean clock arrival, from which the port budgets count.
