===========================
016 First Layout at 769 ps
===========================

Both levels were built with the flow and settings of release 1.3 and the
core clock at 769 ps (commit 3a852d3), synthesis included, and timed with
the sign-off command's timing checks under the 1.3 GHz configurations
(``--only slack,corners,clocks,electrical,constrained,sdc,exceptions,parasitics``),
with the flat timing script at 769 and 833 ps and with ``make
release-compare``. From run 015 at 833 ps the plan expected about -20 ps at
the tile, -29 ps flat and about +0.6 ps at the block. Every level met setup
and hold at 769 ps on the first layout, but the tile's outline had grown.

1 Outline
=========

Synthesis for 769 ps gave 32,005 tile cells and 5,376.0 um2, against
31,828 cells and 5,340.1 um2 for 833 ps, with an SLVT share of 6.60%
against 2.12% before placement. The tile's floorplan sized its core from
the cell area at 64%, so the core grew by three rows:

.. code-block:: text

   die height                     99.900 um
   grid compare: FAIL outline DIEAREA ( 0 0 ) ( 96768 99090 ) ; became DIEAREA ( 0 0 ) ( 96768 99900 ) ;

Commit 9c09256 places the tile into the outline handed off at RTL freeze
and stops if the start utilization leaves 64% by more than one point. The
netlist for 769 ps starts at 64.38%. The compare with release 1.3 then
passed at both levels (review finding R36):

.. code-block:: text

   sched_tile against release 1.3 (fc55d0b)
   pins: 166 of 166 unchanged, 0 moved or lost, 0 added
   grid compare: PASS, every supply segment, pin and the outline unchanged
   egress_sched against release 1.3 (fc55d0b)
   instances u_tile_?: 8 of 8 placed as before
   grid compare: PASS, every supply segment, pin and the outline unchanged

2 Worst Paths by Class
======================

The worst setup paths at SS of the layout in the handed-off outline are
below, from the sign-off's reports, in ps.

=====  =====================================================================  =====  ======  =======  ====  =====
Level  Path                                                                   Slack  Launch  Capture  CRPR  Cells
=====  =====================================================================  =====  ======  =======  ====  =====
Tile   ``g_entry[29].u_entry.rank[2]`` to S1 ``runner_rank[3]``               +22.2  224.6   185.8    8.5   17
Block  ``u_core_reset_sync.u_sync.data_out`` to ``tile_rst_n[3]``             +21.3  529.1   457.6    12.2  15
Block  ``u_ts_fanout.ts_corner[2]`` to ``g_link[1].u_enq_link.tile_enq_due``  +29.4  541.9   475.5    56.8  20
Flat   tile entry rank to S1 runner, in ``u_tile_0``                          +12.3
=====  =====================================================================  =====  ======  =======  ====  =====

The classes of run 015 stand. The tile's path from a gated entry flop to
an S1 runner register loses 38.8 ps to a capture clock earlier than the
launch clock, less 8.5 ps of CRPR. The block's paths from the time stamp
corner register to the enqueue links lose 66 ps to launch and capture trees
that part after the second trunk buffer. Hold was met at FF with +10.5 ps
at the tile (a scan hop inside one entry), +6.7 ps at the block
(``scan_in[72]`` into the core reset synchronizer) and +1.6 ps flat on the
same path.

3 Router and Sign-off
=====================

The router's timer read the tile's setup at +12.3 ps after post-route
repair, 9.9 ps below the sign-off's +22.2 ps, and the block's at +15.4 ps
against +21.3 ps. Run 017 traces the difference.

4 Figures
=========

The figures of this run are below, setup at SS and hold at FF, in ps.

=====================================  ================  ================
Figure                                 Tile              Block
=====================================  ================  ================
Placed cells                           35,387            18,436
Hold cells                             747, 103 sized    1,223
Setup, 769 ps                          +22.2             +21.3
Hold, 769 ps                           +10.5             +6.7
Router's setup after repair            +12.3             +15.4
Flat setup and hold, 769 ps            +12.3, +1.6
Flat setup and hold, 833 ps            +76.3, +1.6
Bench, 1.3 GHz configuration           650.2 Mpps        650.2 Mpps, latency 8
=====================================  ================  ================

Not run here: the whole sign-off, power and IR drop, which the release run
gives.
