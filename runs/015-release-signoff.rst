=============================
015 Release 1.3 Sign-off
=============================

One ``make signoff`` with the release bars from a clean checkout built both
levels from the merged RTL of run 014, ran the sign-off command at the tile
and at the block, and ran every own script, the compare with release 1.1
included. Both levels ended in ``SIGNOFF PASS`` and the own scripts passed,
on commit fc55d0b, which is release 1.3. ``make handoff`` and the Liberty
check followed in the same checkout and passed.

A first release run on commit 3b52345 also ended in ``SIGNOFF PASS`` at both
levels with the own scripts passing, but its Liberty check failed (section
2). Commit fc55d0b mends the cause in the block's post-route repair, and the
whole run was repeated on it.

1 Run
=====

The repository was cloned into an empty folder with an empty ``build/``, and
run with a bare environment (the tool paths, the kit and an empty home) as
below.

.. code-block:: sh

   make -j 2 signoff THREADS=4 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make liberty-check THREADS=4
   make handoff-sdc-bad liberty-check-bad handoff-ir-bad worst-paths-bad THREADS=4
   make ir-maps-bad release-compare-bad floorplan-check-bad THREADS=4
   make pictures THREADS=4

The time of each part of the run on fc55d0b is given below. The block's
layout ran beside the tile's sign-off.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis of both levels, layout of the tile        23:02:57     58 s
Sign-off of the tile                                23:03:55     19 min 41 s
Layout of the block, to GDS and views               beside       ended before
                                                                 23:23:36
Sign-off of the block                               23:23:36     41 min 43 s
Own scripts, release 1.1's layout included          00:05:19     3 min 7 s
``make signoff`` in all                             23:02:57     1 h 5 min 29 s
``make handoff`` and ``make liberty-check``         00:08:26     48 s
==================================================  ===========  ===============

The run on 3b52345 took 1 h 9 min 52 s for ``make signoff`` (tile 20 min
29 s, block 45 min 28 s). Every stage runs at four threads and repeats
exactly: the tile of both runs gave the same figures to the last digit, but
for the simulation's run time, and those of run 014.

Continuous integration (``.ci/run``, ``make -j 3 ci THREADS=4``) passed on a
clean clone of commit d237e12, which adds this record to fc55d0b, in 13 min
18 s, within its 30 minutes. The lock check is not applicable there, since
the locked limits lie outside the clone; ``signoff lock`` in the working
checkout passed.

2 First Run and the Liberty Check
=================================

On commit 3b52345 the Liberty check failed on eight arcs of two scan
outputs:

.. code-block:: text

   slow scan_out[74] early rise against clk: view 685.48, routed 694.72, difference -9.24 over 6.85
   slow scan_out[66] early rise against clk: view 642.29, routed 648.91, difference -6.62 over 6.42
   liberty check: FAIL, 8 arcs

The block's timing views count no wire between the last cell and an output
pin. The chain that ends at ``g_link[0].u_deq_link.deq_valid``, in the
block's east, leaves at ``scan_out[74]`` in its west, and timing repair had
strung six buffers along it, the last 35.2 um short of the pin; the wire
from there took 6.9 ps at SS. Six scan outputs had their driver 27 to 35 um
from the pin, among them the repeaters of the tile chains that placement
sets beside their pins and legalization had moved. Commit fc55d0b has the
block's post-route repair put a buffer beside the pin of every output whose
driver stands more than 20 um from it: six buffers of 0.1 um2 each, 12 more
nets routed again (370), 0 router violations. The largest difference of the
scan outputs fell from 9.24 to 1.93 ps, and the block's sign-off slack did
not move. The change is review finding R30.

3 Verdicts
==========

The verdict lines of the run on fc55d0b are below. The clone lay beside the
locked limits, so the lock check ran and passed at both levels.

.. code-block:: text

   SIGNOFF PASS sched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

4 Before and After
==================

The figures of release 1.2 (runs 012 and 013) and release 1.3 are given
below for each level, from the sign-off command, in functional mode unless
named, setup at SS and hold at FF. Release 1.2's block is release 1.1's
layout around the changed tiles.

===================================  ===================  ===================  ===================  ===================
Figure                               Tile, 1.2            Tile, 1.3            Block, 1.2           Block, 1.3
===================================  ===================  ===================  ===================  ===================
Synthesized cells                    31,828               31,828               7,697                7,697
Placed cells                         34,851               34,913               18,220               18,524
Logic cells, all levels              31,818               31,818               262,230              262,230
Flops                                10,011               10,011               2,909                2,909
Hold cells                           702                  758                  1,153                1,185
Cell area                            6,401.2 um2          6,378.9 um2          2,520.3 um2          2,547.7 um2
Utilization                          67.88%               67.65%               71.6%                71.61%
Wire length                          192,153 um           190,455 um           298,239 um           297,820 um
Power, workload, TT                  8.771 mW             8.599 mW             83.638 mW            82.243 mW
Of it leakage                        55.0 uW              53.4 uW              51.4 uW              53.2 uW
Setup slack, SS                      +40.0 ps             +44.0 ps             +63.1 ps             +64.6 ps
Setup slack, TT                      not recorded         +163.6 ps            not recorded         +202.0 ps
Hold slack, FF                       +12.1 ps             +10.6 ps             +6.5 ps              +7.3 ps
Hold slack, TT                       not recorded         +17.2 ps             not recorded         +13.9 ps
Hold slack, SS                       +30.0 ps             +31.2 ps             +25.2 ps             +26.9 ps
Setup slack, shift, SS               +5,752.5 ps          +5,762.4 ps          +625.3 ps            +617.6 ps
Hold slack, shift, FF                +12.1 ps             +10.6 ps             +6.5 ps              +7.3 ps
Clock latency, SS, mean              212.2 ps             194.9 ps             503.5 ps             491.0 ps
Clock skew, own registers, SS        17.0 ps              14.4 ps              31.4 ps              27.2 ps
Port skew, SS                        7.8 ps               4.7 ps               9.4 ps               19.2 ps
Static drop, VDD and VSS             1.62 and 1.58 mV     1.71 and 1.91 mV     4.04 and 4.59 mV     4.93 and 4.84 mV
Worst drop of the level              0.231%               0.273%               0.655%               0.704%
Scan chains                          9 of 1,112 to 1,113  9 of 1,112 to 1,113  3 of 950, 1 of 59    3 of 950, 1 of 59
SLVT share of cells                  1.42%                1.12%                11.31%               10.32%
Router and DRC violations            0 and 0              0 and 0              0 and 0              0 and 0
Mutants caught, all and control      30 of 30, 16 of 20   30 of 30, 16 of 20   28 of 30, 20 of 20   28 of 30, 20 of 20
Lines and branches covered           100% and 100%        100% and 100%        100% and 100%        100% and 100%
===================================  ===================  ===================  ===================  ===================

The block's power counts the eight tiles at the power of their own run, and
its hold cells, leakage and SLVT share only its own cells. Release 1.2's
port skew and hold cells are those of release 1.1 (run 011), which the
change did not touch at the block and touched at no clock pin of the tile
but that of the new flop. The mutant scores are those under the release
bars, which count the port benches alone (section 7).

Across the hierarchy the own scripts gave the figures below, on both routed
netlists with every tile's SPEF under its instance.

=========================================  ===================  ===================
Figure                                     1.2 (run 013)        1.3
=========================================  ===================  ===================
Flat setup, functional, SS                 +24.5 ps             +34.9 ps
Flat hold, functional, FF                  +5.6 ps              +6.7 ps
Flat setup, shift, SS                      +621.8 ps            +614.9 ps
Flat hold, shift, FF                       +5.6 ps              +6.7 ps
Clock insertion, SS                        475.4 to 505.6 ps    460.8 to 490.3 ps
Clock skew, SS, TT, FF                     30.3, 27.3, 25.8 ps  29.5, 26.1, 24.8 ps
Drop of both levels at 1.25 times power    1.11%                1.22%
=========================================  ===================  ===================

Margins that release 1.3 does not keep, each within its limit, and their
causes:

- Tile hold at FF, +12.1 to +10.6 ps. The worst hold path is a scan hop
  inside one entry (``g_entry[32].u_entry.rank[3]`` to ``rank[12]``, SI),
  with no cell between the flops, whose capture flop hangs on another leaf
  of the entry's gated clock, 2.4 ps later. The chains are stitched afresh
  on the new layout, so this hop is new. The hold repair stops at its
  margin of 6 ps past the uncertainty, which this path meets in the
  router's timer, so it added no cell.
- Tile drop, 0.231 to 0.273% (limit 0.6%). The worst VSS rise, 1.91 mV, is
  at the clock leaf buffer ``clkbuf_leaf_7_clk`` at (42.1, 60.5) um, and the
  worst VDD drop, 1.71 mV, at ``clkbuf_leaf_15_clk``. The tile draws less in
  all (8.60 against 8.77 mW), so the rise comes from where the new
  placement puts its clock leaf buffers, which carry the largest currents,
  against the rails; it was not traced further.
- Block drop, 0.655 to 0.704% (limit 1.8%). The worst point, 4.93 mV of VDD
  and 4.84 mV of VSS, lies in the west channel beside tile 0, at (22.5,
  34.0) um, by the block's clock buffer ``clkbuf_5_0_0_clk_leaf_0_1_clk``.
  The block's own power fell, so the rise comes from the new placement of
  the block's clock buffers in that channel; it was not traced further. The
  drop of both levels at 1.25 times the power is 1.22%, against 3%.
- Block port skew at SS, 9.4 to 19.2 ps (limit 41.65 ps, 5% of the period).
  The earliest port register is ``g_link[7].u_deq_link.deq_tag[9]``, clocked
  at 471.8 ps against a mean of 491.0 ps, on the clock tree that the tree
  builder made for the new placement.
- Block setup in shift mode at SS, +625.3 to +617.6 ps, and flat, +621.8 to
  +614.9 ps. The path is ``u_ring_master.held_write`` to ``launch_write``,
  under its 833 ps maximum delay with no clock counted, whose cells the new
  placement put 7.7 ps further apart.

Every other margin of the tables was kept or grew. The flat hold at FF rose
from +5.6 to +6.7 ps, on the path ``u_ts_fanout.ts_tile[126]`` into the ring
chain's ``ring_stage_data[127]``. In run 014 and in the run on 3b52345 it
was +5.1 ps, on ``enq_valid[4]`` into ``g_link[4].u_enq_link.input_valid``.
The only change between those layouts and this one is the six buffers of
section 2 and the 12 nets routed again with them; the wires of the
``enq_valid[4]`` path were not compared, so why it gained is not known.

5 Worst Paths
=============

``make worst-paths`` ran on this run's reports. Its tables are in
`015-worst-paths.rst <015-worst-paths.rst>`__.

6 Own Scripts
=============

The own scripts ran on the routed levels of this run, and each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level
``slvt``             1.12% of the tile's 34,913 cells, 10.32% of the block's 18,524,
                     limit 28%
``route-gate``       No finding at either level
``scan-shift``       9 tile chains and the block's 76 chains shifted clean on the
                     routed netlists, 1,241 and 1,078 edges at 10 ns
``xcheck``           No control output unknown after reset at either level
``flat-timing``      As in section 4
``clock-hierarchy``  As in section 4, over 82,938 register clock pins
``ir-maps``          Four maps, the drop of each net at each level
``worst-paths``      Eight tables, section 5
``release-compare``  Both levels against release 1.1's routed levels, laid out
                     again from commit 9f139c4: tile 166 of 166 pins, 14,010 VDD
                     and 14,010 VSS segments unchanged; block 727 of 727 pins, 8
                     of 8 tiles placed as before, 49,056 VDD and 48,325 VSS
                     segments unchanged; the outlines unchanged
===================  ==============================================================

``make handoff`` built the views of both levels, and the Liberty check of the
block's views passed at each corner; its table is in doc/integration.rst,
section 10. Each bad-input target saw its check refuse the faulty input:
the hand-off SDC with its reference pins dropped, a slow view with one setup
arc shifted by 20 ps, an IR table with one clock gate renamed, a hold report
without a slack line, a VDD table with a row without a voltage, the tile
with one signal pin moved (``grid compare: FAIL pins differ (clk)``) and
the floorplan check on a tile with a pin on the wrong edge.

7 Mutants
=========

Under the release bars the sign-off counts the port benches alone, and the
six survivors of every run since run 004 remain: tile 92, 98, 105 and 109
and block 10 and 13. Each changes only when a tree stage register loads or
on which clock edge an entry is written, which specification section 5.4
now states, and the white-box testbenches of run 014 (section 4 there)
caught every one of them in the run without the release bars. The
sign-off's configuration runs those testbenches as ``[[extra_bench]]``,
which by the command's rules counts for coverage and mutants but not at a
release. The bars are met with the port benches' scores.

8 Record
========

The size, placement, routing, power, slack, constrained, exceptions and
bench checks of each level ran with ``--record`` on this run's build, one
level at a time, and ``runs/signoff.csv`` took their figures. The rows of
release 1.2's changed levels (``sched_tile_eco``, ``egress_sched_eco``)
were taken out, since their configurations left main in run 014.

9 Notes and Unchecked
=====================

The command's notes say what it left out or estimated:

- The DRC deck ran on 36 of the tile's 100 windows and 225 of the block's
  1,125. Markers in rules that stock blocks break too (17,899 at the tile,
  213,392 at the block) are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves the slow and the fast corner.
- The block is timed by the tile's Liberty views, and each tile counts with
  the 8.599 mW of its own run in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- Survivors were not tried for differences that no output uses, since the
  design is too large for that search.

Each level's timing views are written one corner at a time, in a session of
their own, from an SDC without ``set_driving_cell``, so the fast views hold
the fast corner's delays.

10 Not Run and Open
===================

- The six mutant survivors stand under the release bars (section 7).
- ``make bench-period`` was not repeated in this run. The RTL, models and
  benches are those of run 014, where every run of both benches passed at
  0.769 ns.
- The post-route repair has still not met a setup or slew miss on a routed
  database.
- The causes of the tile's and the block's higher drop were traced to the
  worst point alone (section 4).
- The router's timer reads the tile's setup slack 9.1 ps below the
  sign-off's (+34.9 against +44.0 ps in the flat script), which run 009
  traced to its timer and extraction.
