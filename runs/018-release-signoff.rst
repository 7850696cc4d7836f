=============================
018 Release 2.0 Sign-off
=============================

One ``make signoff`` with the release bars from a clean checkout built both
levels for 769 ps, ran the sign-off command under the four configurations
on the one layout (``sched_tile_1300``, ``sched_tile``,
``egress_sched_1300``, ``egress_sched``), and ran every own script at both
periods, the compare with release 1.3 included. All four configurations
ended in ``SIGNOFF PASS`` and the own scripts passed, on commit d4a7d63,
which is release 2.0. ``make handoff`` with the views of both grades and
the Liberty check followed in the same checkout, and passed.

1 Run
=====

The repository was cloned into an empty folder with an empty ``build/``, and
run with a bare environment (the tool paths, the kit and an empty home) as
below. ``make signoff`` runs the four configurations one after another, the
tile's two first.

.. code-block:: sh

   make -j 2 signoff THREADS=4 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make liberty-check THREADS=4
   make handoff-sdc-bad liberty-check-bad handoff-ir-bad worst-paths-bad THREADS=4
   make ir-maps-bad release-compare-bad floorplan-check-bad THREADS=4
   make flat-timing-bad clock-hierarchy-bad route-gate-bad scan-shift-bad xcheck-bad THREADS=4
   make pictures THREADS=4

The time of each part of the run is given below. The block's layout ran
beside the tile's first sign-off. Continuous integration ran on the same
machine during the first 17 minutes of the tile's 1.3 GHz sign-off.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis of both levels, layout of the tile        06:07:09     2 min 6 s
Sign-off, ``sched_tile_1300``                       06:09:15     21 min 24 s
Layout of the block, to GDS and views               beside       ended before
                                                                 06:30:39
Sign-off, ``sched_tile``                            06:30:39     21 min 5 s
Sign-off, ``egress_sched_1300``                     06:51:44     47 min 21 s
Sign-off, ``egress_sched``                          07:39:05     44 min 15 s
Own scripts, release 1.3's layout included          08:23:20     3 min 18 s
``make signoff`` in all                             06:07:09     2 h 19 min 29 s
``make handoff`` and ``make liberty-check``         08:26:42     1 min 22 s
Bad-input targets and pictures                      08:28:04     1 min 21 s
==================================================  ===========  ===============

The records of section 8 ran one configuration at a time, each once its
sign-off had ended, beside the next sign-off: 7 min 45 s, 9 min 7 s, 5 min
57 s and 5 min 27 s.

Every stage runs at four threads and repeats exactly: every sign-off figure
of this run equals that of the first release run on b8b6ca0 (section 6) to
the last digit, the simulation's run time aside, and those of run 017's
layout as far as that run measured them.

Continuous integration (``.ci/run``, ``make -j 3 ci THREADS=4``) passed on a
clean clone of commit d4a7d63 in 17 min 10 s, within its 30 minutes, while
the release run's first sign-off ran beside it; on commit 140b545, before
the new bench, it had passed in 18 min 25 s beside the first release run.
Both clones lay beside the locked limits, so the lock check ran in them and
passed; ``signoff lock`` in the working checkout passed too.

2 Verdicts
==========

The verdict lines of the four runs are below. The clone lay beside the
locked limits, so the lock check ran and passed in each.

.. code-block:: text

   SIGNOFF PASS sched_tile_1300: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS sched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_1300: 30 passed; not applicable: frozen,
   antenna, rebuilt, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

3 Before and After
==================

The figures of release 1.3 (run 015, at 833 ps) and release 2.0 under each
grade are given below for each level, from the sign-off command, in
functional mode unless named, setup at SS and hold at FF. Release 2.0 has
one layout, so its cells, area, wires, clocks, chains and SLVT share are the
same under both grades; power, drop, slack and the benches' figures are
each grade's.

=============================  ================  =================  =================  =================  ==================  ==================
Figure                         Tile 1.3          Tile 2.0, 1.3 GHz  Tile 2.0, 1.2 GHz  Block 1.3          Block 2.0, 1.3 GHz  Block 2.0, 1.2 GHz
=============================  ================  =================  =================  =================  ==================  ==================
Clock period                   833 ps            769 ps             833 ps             833 ps             769 ps              833 ps
Synthesized cells              31,828            32,005             same               7,697              8,068               same
Placed cells                   34,913            35,398             same               18,524             18,746              same
Logic cells, all levels        31,818            31,995             same               262,230            264,017             same
Flops                          10,011            10,011             same               2,909              2,909               same
Hold cells                     758               837                same               1,185              1,262               same
Cell area                      6,378.9 um2       6,436.5 um2        same               2,547.7 um2        2,567.0 um2         same
Utilization                    67.65%            68.26%             same               71.61%             71.62%              same
Wire length                    190,455 um        186,592 um         same               297,820 um         304,445 um          same
Power, workload, TT            8.599 mW          9.512 mW           8.786 mW           82.243 mW          90.808 mW           83.883 mW
Of it leakage                  53.4 uW           54.3 uW            54.3 uW            53.2 uW            56.1 uW             56.1 uW
Setup slack, SS                +44.0 ps          +22.2 ps           +86.2 ps           +64.6 ps           +16.9 ps            +80.9 ps
Setup slack, TT                +163.6 ps         +107.3 ps          +171.3 ps          +202.0 ps          +137.0 ps           +201.0 ps
Hold slack, FF                 +10.6 ps          +10.5 ps           +10.5 ps           +7.3 ps            +7.9 ps             +7.9 ps
Hold slack, TT                 +17.2 ps          +18.2 ps           +18.2 ps           +13.9 ps           +14.3 ps            +14.3 ps
Hold slack, SS                 +31.2 ps          +31.3 ps           +31.3 ps           +26.9 ps           +26.9 ps            +26.9 ps
Setup slack, shift, SS         +5,762.4 ps       +5,773.1 ps        +5,773.1 ps        +617.6 ps          +550.0 ps           +614.0 ps
Hold slack, shift, FF          +10.6 ps          +10.5 ps           +10.5 ps           +7.3 ps            +7.9 ps             +7.9 ps
Clock latency, SS, mean        194.9 ps          204.3 ps           same               491.0 ps           497.4 ps            same
Clock skew, own registers, SS  14.4 ps           13.1 ps            same               27.2 ps            22.6 ps             same
Port skew, worst corner        4.7 ps            5.5 ps             same               19.2 ps            9.1 ps              same
Static drop, VDD and VSS       1.71, 1.91 mV     2.14, 2.09 mV      1.98, 1.93 mV      4.93, 4.84 mV      4.32, 6.05 mV       3.98, 5.59 mV
Worst drop of the level        0.273%            0.306%             0.282%             0.704%             0.864%              0.798%
Scan chains                    9 of 1,112-1,113  9 of 1,112-1,113   same               3 of 950, 1 of 59  3 of 950, 1 of 59   same
SLVT share of cells            1.12%             1.23%              same               10.32%             11.22%              same
Router and DRC violations      0 and 0           0 and 0            same               0 and 0            0 and 0             same
Bench throughput               600.24 Mpps       650.20 Mpps        600.24 Mpps        600.24 Mpps        650.20 Mpps         600.24 Mpps
Dequeue latency                -                 -                  -                  8 cycles           8 cycles            8 cycles
Mutants, all and control       30/30, 16/20      30/30, 16/20       30/30, 16/20       28/30, 20/20       28/30, 19/20        28/30, 20/20
Lines and branches covered     100%, 100%        100%, 100%         100%, 100%         100%, 100%         100%, 100%          100%, 100%
=============================  ================  =================  =================  =================  ==================  ==================

"same" stands for the figure of the 1.3 GHz column. The hold cells count
the cells that the post-route repair added and those it sized in place:
758 and 79 at the tile, 1,261 and 1 at the block (release 1.3: 672 and
86, and 1,185).

The block's power counts the eight tiles at the power of their own run at
the same grade, and its hold cells, leakage and SLVT share only its own
cells. The mutant scores are those under the release bars, which count the
port benches alone (section 7).

Across the hierarchy the own scripts gave the figures below, on both routed
netlists with every tile's SPEF under its instance.

=========================================  ===================  ===================  ===================
Figure                                     1.3 (run 015)        2.0 at 769 ps        2.0 at 833 ps
=========================================  ===================  ===================  ===================
Flat setup, functional, SS                 +34.9 ps             +9.0 ps              +71.8 ps
Flat hold, functional, FF                  +6.7 ps              +7.3 ps              +7.3 ps
Flat setup, shift, SS                      +614.9 ps            +550.0 ps            +614.0 ps
Flat hold, shift, FF                       +6.7 ps              +7.3 ps              +7.3 ps
Clock insertion, SS                        460.8 to 490.3 ps    477.1 to 511.1 ps    same
Clock skew, SS, TT, FF                     29.5, 26.1, 24.8 ps  34.0, 31.2, 29.6 ps  same
Drop of both levels                        0.977%               1.17%                1.08%
Drop of both levels at 1.25 times power    1.22%                1.46%                1.35%
=========================================  ===================  ===================  ===================

The flat figures come from the router's timer, which reads the block's
worst path, ``u_ts_fanout.ts_corner[2]`` to
``g_link[7].u_enq_link.tile_enq_due``, 7.9 ps below the sign-off at both
periods (+9.0 against +16.9 ps, +71.8 against +80.9 ps; run 017, section 2).
At 833 ps the flat setup's worst path is a scan output in functional mode,
``g_link[0].u_deq_link.deq_valid`` to ``scan_out[74]``, at +71.8 ps as
well.

4 Margins
=========

The 1.3 GHz grade is met at every level with the margins of section 3:
setup +22.2 ps at the tile, +16.9 ps at the block and +9.0 ps flat, hold
+10.5, +7.9 and +7.3 ps at FF. Under the 1.2 GHz configurations the same
layout has more setup margin than release 1.3 at every level (tile +86.2
against +44.0 ps, block +80.9 against +64.6 ps, flat +71.8 against +34.9
ps), since it is built for 769 ps.

Margins of release 1.3 that the new layout does not keep, each within its
limit, and their causes:

- Tile drop at 1.2 GHz, 0.273 to 0.282% (limit 0.6%), and 0.306% at
  1.3 GHz. The worst VDD drop is at the clock buffer ``clkbuf_3_0__f_clk``
  at (20.5, 57.5) um and the worst VSS rise at ``clkbuf_1_0__f_clk`` at
  (46.8, 59.9) um, both upper stages of the tile's clock tree. The tile
  draws 2.2% more at 833 ps than release 1.3 (8.786 against 8.599 mW),
  and 8.3% more again at 769 ps; the cause was not traced further than the
  worst point.
- Block drop at 1.2 GHz, 0.704 to 0.798% (limit 1.8%), and 0.864% at
  1.3 GHz. The worst point is the VSS rise at the block's clock buffer
  ``clkbuf_5_0_0_clk_leaf_0_1_clk`` at (22.5, 35.6) um, in the west
  channel beside tile 0, the same buffer as in release 1.3. The tiles draw
  more (the block's figure includes them) and the block's own power rose
  from 13.45 to 13.60 mW at 833 ps; the cause was not traced further than
  the worst point. Both levels together stay at 1.46% at 1.25 times the
  1.3 GHz power, against 3%.
- Clock insertion across the hierarchy at SS, 490.3 to 511.1 ps (limit
  650 ps), and its skew, 29.5 to 34.0 ps (limit 120 ps). The tile's own
  tree is 9.4 ps longer (204.3 against 194.9 ps mean) and the block's
  registers 6.4 ps later (497.4 against 491.0 ps).
- Block setup in shift mode at 1.2 GHz, +617.6 to +614.0 ps, and flat,
  +614.9 to +614.0 ps. The path is ``u_ring_master.held_write`` to
  ``launch_write`` under its maximum delay of one core period; its data
  path on the new placement is 3.6 ps longer, which was not traced further.
  At 1.3 GHz the bound is 769 ps and the slack +550.0 ps.
- Tile hold at FF, +10.6 to +10.5 ps, on a scan hop inside one entry
  (``g_entry[134].u_entry.tag[0]`` to ``tag[5]``, SI) of the chains
  stitched afresh on this layout, and the tile's port skew at FF, 4.7 to
  5.5 ps (limit 38.45 ps at 769 ps).

The block's port skew fell from 19.2 to 9.1 ps, its own skew from 27.2 to
22.6 ps and the tile's from 14.4 to 13.1 ps, and the block's hold at FF
rose from +7.3 to +7.9 ps.

5 Worst Paths
=============

``make worst-paths`` ran on this run's reports. Its tables, eight for each
grade, are in `018-worst-paths.rst <018-worst-paths.rst>`__.

The worst setup paths keep the causes that run 015 named:

- Tile: ``g_entry[29].u_entry.rank[2]`` to
  ``u_select.g_quad[7].g_group.runner_rank[3]``, 17 cells and 674.8 ps of
  data, loses 38.8 ps because the capture clock (185.8 ps) arrives before
  the launch clock (224.6 ps), less 8.5 ps of CRPR: the entry flops sit
  behind their data clock gates, the tree stage registers on the ungated
  tree. Slack +22.2 ps at 769 ps, +86.2 ps at 833 ps.
- Block: ``u_ts_fanout.ts_corner[2]`` to
  ``g_link[7].u_enq_link.tile_enq_due``, 23 cells and 645.7 ps of data,
  loses 71.0 ps to launch (535.4 ps) and capture (464.4 ps) trees that
  share little of their path, less 12.2 ps of CRPR. Slack +16.9 ps at
  769 ps, +80.9 ps at 833 ps.

Neither was changed, since both grades are met; they are the first fixes if
more margin is needed. The worst hold paths at both levels are scan hops
between neighbouring flops with no cell between them (tile +10.5 ps,
``g_entry`` rank and tag bits; block +7.9 ps, ``u_ts_fanout.ts_tile[25]``
to ``ts_tile[26]``).

6 Own Scripts
=============

The own scripts ran on the routed levels of this run, and each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level
``slvt``             1.23% of the tile's 35,398 cells (435), 11.22% of the block's
                     18,746 (2,103), limit 28%
``route-gate``       No finding at either level
``scan-shift``       9 tile chains and the block's 76 chains shifted clean on the
                     routed netlists, 1,241 and 1,078 edges at 10 ns
``xcheck``           No control output unknown after reset at either level
``flat-timing``      As in section 3, at 769 and 833 ps
``clock-hierarchy``  As in section 3, over 82,938 register clock pins
``ir-maps``          Four maps from the 1.3 GHz runs, the drop of each net at each
                     level
``worst-paths``      Sixteen tables, eight for each grade, section 5
``release-compare``  Both levels against release 1.3's routed levels, laid out
                     again from commit fc55d0b: tile 166 of 166 pins, 14,010 VDD
                     and 14,010 VSS segments unchanged; block 727 of 727 pins, 8
                     of 8 tiles placed as before, 49,056 VDD and 48,325 VSS
                     segments unchanged; the outlines unchanged
===================  ==============================================================

``make handoff`` built the views of both levels with the SDCs of both
grades, and the Liberty check of the block's views passed at each corner;
its table is in doc/integration.rst, section 10. Each bad-input target saw
its check refuse the faulty input: the hand-off SDC with its reference
pins dropped, a slow view with one setup arc shifted by 20 ps, an IR table
with one clock gate renamed, a hold report without a slack line, a VDD
table with a row without a voltage, the tile with one signal pin moved
(``grid compare: FAIL pins differ (clk)``), the floorplan check on a tile
with a pin on the wrong edge, flat timing with a SPEF path to a ninth tile,
the clock check with a skew target of 10 ps, the route gate with an
unrouted net and a constraint on a missing port, the scan check on a tile
with a short and an open chain and on a block with two tile scan inputs
swapped, and the reset check on a tile without its phase reset.

The first release run, on commit b8b6ca0, ended its four sign-offs in
``SIGNOFF PASS`` with the figures of this run, but its own scripts stopped
at ``ir-maps``: the shell read ``$level_1300`` in the map and hand-off IR
loops as one empty variable, and both IR scripts compared a report's
design top with the configuration's name. Its scan bad case also stopped,
since on this layout the first flops of the tile's chains and the tile scan
inputs at the block sit behind input buffers. Commit d4a7d63 mends the
three, and the whole run was repeated on it. Its mutant run also showed
block survivor 98, which the bench of section 7 answers.

7 Mutants
=========

Under the release bars the sign-off counts the port benches alone. The two
configurations of each level drew the same mutants (53 at the tile, 50 at
the block, each in the same place with the same change); only the clock
period of the bench runs differs.

- Tile, both grades: survivors 92, 98, 105 and 109, the four of every run
  since run 004. Each changes only when a tree stage register loads, which
  the white-box testbenches of run 014 catch.
- Block, both grades: survivors 10 and 13 (all), as in release 1.3, which
  the clock gate bench catches (``egress_sched_clock_tb``).
- Block, 1.3 GHz only: control survivor 98, ``rtl/tile_ring_node.sv:86``,
  bit 4 of the reset value of tile 6's DEQ_COUNT inverted, so that the
  count starts at 16. No directed test reads a tile's DEQ_COUNT before a
  ring write has loaded it. At 833 ps the run ``test=random,seed=2``
  catches it, since one of its random ring reads meets the count first;
  at 769 ps its accesses fall differently against the core clock, and the
  mutant survives. A port-level bench of its own,
  ``tests/bench/egress_sched_counts_tb.sv`` (commit d2632bf, review R37),
  reads every register of all eight tiles after a core reset, then the
  counts after 3 to 17 descriptors and as many credits on the links, and
  SCRATCH after a write. On a copy of ``tile_ring_node.sv`` whose count
  resets to 16 it fails with 24 failures at both periods. A mutant run of
  ``egress_sched_1300`` without the release bars, with the new bench, on
  the build of the first release run (the same layout) caught 30 of 30 and
  20 of 20, mutant 98 by the new bench; the same run without the new bench
  caught 19 of 20. Both block
  configurations run it as ``[[extra_bench]]``, which by the command's
  rules counts for coverage and mutants but not at a release, so the
  release run still lists the survivor.

Every bar is met: tile 30 of 30 and 16 of 20, block 28 of 30 and 19 of 20
(1.3 GHz) or 20 of 20 (1.2 GHz), against 26 of 30 and 14 of 20.

8 Record
========

The size, placement, routing, power, slack, constrained, exceptions and
bench checks of each configuration ran with ``--record`` on this run's
build, one configuration at a time, and ``runs/signoff.csv`` took their
figures. The figures equal those that run 017's layout had recorded, to the
digits that the file keeps, but for the block's power rows, which that
record had summed by hand from the block's own power and eight tiles, and
which the block's sign-off now writes: ``egress_sched_1300`` 90.8081 to 90.8082 mW
and ``egress_sched`` 83.8833 to 83.8832 mW. Every other row is unchanged.
The record check of the four sign-offs compared against the hand-summed
rows and passed.

9 Notes and Unchecked
=====================

The command's notes say what it left out or estimated:

- The DRC deck ran on 36 of the tile's 100 windows and 225 of the block's
  1,125. Markers in rules that stock blocks break too (17,555 at the tile, 214,236 at the block) are not
  judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves the slow and the fast corner.
- The block is timed by the tile's Liberty views, and each tile counts with
  the power of its own run at the same grade in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- Survivors were not tried for differences that no output uses, since the
  design is too large for that search.

Each level's timing views are written one corner at a time, in a session of
their own, from an SDC without ``set_driving_cell``, so the fast views hold
the fast corner's delays. They are written from the 1.3 GHz SDC, and the
block's 1.2 GHz sign-off times the tiles by the same views.

10 Not Run and Open
===================

- The causes of the worst setup paths at the tile and the block were read
  and not changed (section 5). The thinnest margin is flat setup at 769 ps,
  +9.0 ps.
- The router's timer reads paths through a gate whose inputs share a net a
  few ps below the sign-off, so the flat script's setup errs low by that
  much (run 017, section 2).
- The survivors of section 7 stand under the release bars.
- ``make bench-period`` was not repeated in this run. The benches at
  0.769 ns ran in each 1.3 GHz sign-off.
- The post-route repair has still not met a setup or slew miss on a routed
  database.
- The causes of the higher drop at both levels were traced to the worst
  point alone (section 4).
- The record file's block power rows came from the block's sign-off only
  with this run; the record check of this run compared against the
  hand-summed rows.
