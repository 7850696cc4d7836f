=============================
011 Design Sign-off, Release
=============================

One ``make signoff`` from a clean checkout rebuilt both levels to GDS with
the flow of run 010, ran the sign-off command at the tile and at the block
under the release bars, and ran every own script. It ended in
``SIGNOFF PASS`` at both levels with the own scripts passing, on commit
9f139c4, which is release 1.1. ``make handoff`` followed in the same
checkout.

1 Run
=====

The repository was cloned at commit 9f139c4 into an empty folder with an
empty ``build/``, and run with a bare environment (the tool paths, the kit
and an empty home) as below.

.. code-block:: sh

   make -j 2 signoff THREADS=4 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make liberty-check THREADS=4
   make handoff-sdc-bad liberty-check-bad handoff-ir-bad worst-paths-bad THREADS=4

The time of each part is given below. The block's layout ran beside the
tile's sign-off, and ``make handoff`` beside the record runs of section 7.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis and layout of the tile, to GDS and views  00:01:56     1 min 59 s
Sign-off of the tile                                00:03:55     38 min 0 s
Layout of the block, to GDS and views               00:03:55     3 min 37 s
Sign-off of the block                               00:41:55     1 h 30 min 32 s
Own scripts                                         02:12:27     3 min 16 s
``make signoff`` in all                             00:01:56     2 h 13 min 47 s
``make handoff``                                    02:15:43     2 min 24 s
==================================================  ===========  ===============

Both layouts equal those of run 010, DEF for DEF, since every stage runs at
four threads.

2 Verdicts
==========

The verdict lines of both runs are below.

.. code-block:: text

   SIGNOFF PASS sched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

3 Before and After
==================

The figures of release 1.0 (run 009) and release 1.1 are given below for
each level. Slack is the command's own, in functional mode unless named,
setup at SS and hold at FF. Flat timing and the clock figures across the
hierarchy come from the own scripts, on the flow's extraction.

===================================  ===================  ===================  ===================  ===================
Figure                               Tile, 1.0            Tile, 1.1            Block, 1.0           Block, 1.1
===================================  ===================  ===================  ===================  ===================
Hold cells                           3,605                702                  4,100                1,153
Placed cells                         37,456               34,804               21,226               18,220
Cell area                            6,655.3 um2          6,397.0 um2          2,773.9 um2          2,520.3 um2
Utilization                          70.6%                67.8%                71.8%                71.6%
Wire length                          189,567 um           191,494 um           302,781 um           298,239 um
Power, workload, TT                  8.86 mW              8.76 mW              85.09 mW             83.57 mW
Of it leakage                        60.0 uW              54.8 uW              55.9 uW              51.4 uW
Setup slack, SS                      +43.0 ps             +40.0 ps             +52.0 ps             +63.1 ps
Hold slack, FF                       +8.0 ps              +12.1 ps             +10.4 ps             +6.5 ps
Hold slack, SS                       +24.0 ps             +30.0 ps             +30.7 ps             +25.2 ps
Setup slack, shift, SS               +5,791.2 ps          +5,752.1 ps          +632.3 ps            +625.3 ps
Hold slack, shift, FF                +8.0 ps              +12.1 ps             +10.4 ps             +6.5 ps
Clock latency, SS, mean              211.8 ps             212.2 ps             511.2 ps             503.5 ps
Clock skew, own registers, SS        17.6 ps              17.0 ps              20.2 ps              31.4 ps
Port skew, SS                        7.5 ps               7.8 ps               5.7 ps               9.4 ps
Static drop, VDD                     1.82 mV              1.62 mV              3.60 mV              4.04 mV
Static drop, VSS                     1.70 mV              1.58 mV              4.67 mV              4.58 mV
Worst drop of the level              0.261%               0.231%               0.668%               0.655%
Scan chains                          9 of 1,112 to 1,113  9 of 1,112 to 1,113  3 of 950, 1 of 59    3 of 950, 1 of 59
SLVT share of cells                  1.41%                1.40%                9.28%                11.31%
===================================  ===================  ===================  ===================  ===================

The block's power counts the eight tiles at the power of their own run. The
block's figures of hold cells and power include only its own cells.

The own scripts give the figures below across the hierarchy, on both routed
netlists with every tile's SPEF under its instance.

=========================================  ===================  ===================
Figure                                     1.0 (run 009)        1.1
=========================================  ===================  ===================
Flat setup, functional, SS                 +25.4 ps             +24.5 ps
Flat hold, functional, FF                  +8.8 ps              +4.8 ps
Flat setup, shift, SS                      +628.4 ps            +621.8 ps
Flat hold, shift, FF                       +8.8 ps              +4.8 ps
Clock insertion, SS                        477.8 to 509.6 ps    475.4 to 505.6 ps
Clock skew, SS, TT, FF                     31.8, 28.3, 26.6 ps  30.3, 27.3, 25.8 ps
Drop of both levels at 1.25 times power    1.16%                1.11%
=========================================  ===================  ===================

Four figures are worse, each within its limit:

- The block's hold slack at FF fell from +10.4 to +6.5 ps, and the flat hold
  from +8.8 to +4.8 ps at ``ts_now[13]``, because the block's post-route
  repair no longer pads ends that meet the 6 ps margin (run 010). The margin
  itself is kept, and the flat figure reads the port's reference against the
  mean of every register of both levels.
- The tile's setup slack fell by 3.0 ps, within the 5 ps allowed. Its worst
  paths still run from the entries into the select tree's first stages, which
  the change does not touch, and the loss comes from the placement and
  wiring around them.
- The skew among the block's own registers rose from 20.2 to 31.4 ps. The
  tree builder balances them to the routed tile's views, and its result moved
  with the new tile (22.2 ps at the tree stage against 16.7 ps on the views
  of release 1.0, in a trial with the output buffers put in after the tree).
  Across the hierarchy the skew fell.
- The block's VDD drop rose from 3.60 to 4.04 mV at a clock buffer in the
  west column, while its worst drop, on VSS, fell. The SLVT share rose only
  because the block has fewer cells.

4 Worst Paths
=============

The five worst setup paths at SS and hold paths at FF of each level and mode
are in `011-worst-paths.rst <011-worst-paths.rst>`__, generated by
``make worst-paths`` from this run's timing reports. The worst of each are
given below, in ps.

============  =====  =====  ======  ===========================================  ==========================================
Level         Mode   Check  Slack   Startpoint                                   Endpoint
============  =====  =====  ======  ===========================================  ==========================================
sched_tile    func   setup  +40.0   ``g_entry[17].u_entry.rank[1]``              ``u_select.g_quad[4].g_group.runner_present``
sched_tile    func   hold   +12.1   ``g_entry[153].u_entry.tag[9]``              ``g_entry[153].u_entry.tag[10]`` SI
sched_tile    shift  setup  +5,752  ``scan_in[0]``                               ``g_entry[22].u_entry.rank[0]`` SI
egress_sched  func   setup  +63.1   ``u_ts_fanout.ts_corner[1]``                 ``g_link[7].u_enq_link.tile_enq_due``
egress_sched  func   hold   +6.5    ``enq_data[42]``                             ``g_link[0].u_enq_link.input_data[42]``
egress_sched  shift  setup  +625.3  ``u_ring_master.held_hops[2]``               ``u_ring_master.launch_hops[2]``
============  =====  =====  ======  ===========================================  ==========================================

The tile's worst hold path is now a hop between two flops of one entry's
clock gate, where release 1.0 had a hop between two entries (+8.0 ps). The
block's worst hold paths are the port registers, each behind its port
buffer and two delay cells (51.3 ps), as run 010 found their budget asks. Hold in
shift mode equals that in functional mode at both levels.

5 Own Scripts
=============

The own scripts ran on the same build, after the command. Each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level
``slvt``             1.40% of the tile's cells, 11.31% of the block's, limit 28%
``route-gate``       No finding at either level
``scan-shift``       9 tile chains and 76 block chains shifted clean on the routed
                     netlists
``xcheck``           No control output unknown after reset (tile 2,619 samples,
                     block 6,180)
``flat-timing``      As in section 3
``clock-hierarchy``  As in section 3, over 82,930 register clock pins
``ir-maps``          Four maps, the drop of each net at each level
``worst-paths``      Eight tables, section 4
===================  ==============================================================

After the run, ``make handoff`` built the views, the Liberty check passed
(section 10 of the integration notes), and the bad-input targets of the
hand-off SDC, Liberty, IR drop and worst-path checks each saw their check
refuse the faulty input.

6 Mutants
=========

Both levels met their mutant bars with the same survivors as run 009: tile
92, 98, 105 and 109, and block 10 and 13, whose reasons run 009 gives. The
tile caught 30 of 30 drawn mutants and 16 of 20 in control logic, the block
28 of 30 and 20 of 20. Lines and branches were covered in full at both
levels.

7 Record
========

Before the run, the size, placement, routing, power, slack, constrained and
exceptions checks of both levels ran with ``--record`` on a build of the
same flow (run 010). The block's record run held no whole tile run and so
counted the tiles at no power, and its power was left at 85.09 mW, 1.8% from
this run's 83.57 mW. The record check passed at both levels. After the run,
the same checks ran with ``--record`` on this run's build, and
``runs/signoff.csv`` took their figures.

8 Notes and Unchecked
=====================

The command's notes say what it left out or estimated:

- The DRC deck ran on 36 of the tile's 100 windows and 225 of the block's
  1,125. Markers in rules that stock blocks break too are not judged (10
  rules at the tile, 14 at the block).
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves every corner.
- The block is timed by the tile's Liberty views, and each tile counts with
  the 8.762 mW of its own run in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, with no
  port budget.
- Neither the libraries nor the SDC limit fanout.

The tile's scan hops in this build were traced on the flow's own
extraction, not the sign-off's.
