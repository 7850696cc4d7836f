=================================
013 Release 1.2 Sign-off
=================================

One ``make signoff`` with the release bars from a clean checkout rebuilt
release 1.1 at both levels, applied the change of run 012 to a copy of the
sources and to the routed tile, and ran the sign-off command on all four
configurations, one after another, and then every own script on the changed
levels. All four ended in ``SIGNOFF PASS`` and the own scripts passed, on
commit c45913a, which is release 1.2. ``make handoff`` followed in the same
checkout and built the views from the changed levels.

1 Run
=====

The repository was cloned at commit c45913a into an empty folder with an
empty ``build/``, and run with a bare environment (the tool paths, the kit
and an empty home) as below.

.. code-block:: sh

   make -j 2 signoff THREADS=4 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make liberty-check THREADS=4 BUILD_DIR=build/eco
   make change-grid-bad
   make handoff-sdc-bad liberty-check-bad handoff-ir-bad worst-paths-bad THREADS=4 BUILD_DIR=build/eco
   make ir-maps-bad THREADS=4 BUILD_DIR=build/eco

The time of each part is given below. The block's layout and the change ran
beside the tile's sign-off.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis of both levels, layout of the tile        14:56:54     1 min 5 s
Change of the tile, to GDS and views                14:57:59     24 s
Layout of the block and its change                  beside       ended 15:00:34
Sign-off of the tile, release 1.1                   14:57:59     18 min 33 s
Sign-off of the block, release 1.1                  15:16:32     48 min 44 s
Sign-off of the changed tile                        16:05:16     22 min 53 s
Sign-off of the changed block                       16:28:09     54 min 56 s
Own scripts                                         17:23:05     1 min 25 s
``make signoff`` in all                             14:56:54     2 h 27 min 36 s
``make handoff``                                    17:24:30     57 s
==================================================  ===========  ===============

The record runs of section 7 took 8, 6, 11 and 6 minutes. The first three
ran beside the block's sign-off of release 1.1, and the fourth beside the
changed block's, as did ``make liberty-check`` and the first bad-input
targets, on the views and reports that the change and the changed tile's
sign-off had written. ``make ir-maps-bad`` followed the run, since it needs
the plotting environment that the own scripts install.

Every stage runs at four threads and repeats exactly. The record runs of
this build wrote ``runs/signoff.csv`` byte for byte as it held the figures of
run 011 (release 1.1's levels) and run 012 (the changed levels), and the
own scripts gave the figures of run 012.

2 Verdicts
==========

The verdict lines of the four runs are below. The record check compared the
figures of each configuration with ``runs/signoff.csv`` and passed, the
changed levels' included, whose figures run 012 had written.

.. code-block:: text

   SIGNOFF PASS sched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS sched_tile_eco: 29 passed; not applicable: macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS egress_sched_eco: 31 passed; not applicable: antenna,
   rebuilt, faults

The frozen checks of the changed levels gave the figures of run 012
(section 2 there) against the same bounds.

===================  ====  =====  =====  =====
Figure               Tile  Bound  Block  Bound
===================  ====  =====  =====  =====
``cells_added``      51    55     0      0
``cells_removed``    4     4      0      0
``cells_resized``    0     0      0      none
``cells_moved``      0     0      0      0
``nets_rerouted``    97    97     0      0
===================  ====  =====  =====  =====

The block's frozen check compared all 26 items, its netlist and every
routing and via layer included, and each passed. The block sets no goal on
resized cells, since its frozen netlist, which showed 0 changes, refuses
any.

3 Before and After
==================

The figures of release 1.1 (run 011) and release 1.2 are given below for
each level, from the sign-off command, in functional mode unless named,
setup at SS and hold at FF. The figures of 1.2 are those of run 012.

===================================  ===================  ===================  ===================  ===================
Figure                               Tile, 1.1            Tile, 1.2            Block, 1.1           Block, 1.2
===================================  ===================  ===================  ===================  ===================
Placed cells                         34,804               34,851               18,220               18,220
Flops                                10,010               10,011               2,909                2,909
Cell area                            6,397.0 um2          6,401.2 um2          2,520.3 um2          2,520.3 um2
Wire length                          191,494 um           192,153 um           298,239 um           298,239 um
Power, workload, TT                  8.762 mW             8.771 mW             83.566 mW            83.638 mW
Setup slack, SS                      +40.0 ps             +40.0 ps             +63.1 ps             +63.1 ps
Hold slack, FF                       +12.1 ps             +12.1 ps             +6.5 ps              +6.5 ps
Hold slack, SS                       +30.0 ps             +30.0 ps             +25.2 ps             +25.2 ps
Setup slack, shift, SS               +5,752.1 ps          +5,752.5 ps          +625.3 ps            +625.3 ps
Hold slack, shift, FF                +12.1 ps             +12.1 ps             +6.5 ps              +6.5 ps
Clock skew, own registers, SS        17.0 ps              17.0 ps              31.4 ps              31.4 ps
Static drop, VDD and VSS             1.62 and 1.58 mV     1.62 and 1.58 mV     4.04 and 4.58 mV     4.04 and 4.58 mV
Worst drop of the level              0.231%               0.231%               0.655%               0.655%
Scan chains                          9 of 1,112 to 1,113  9 of 1,112 to 1,113  3 of 950, 1 of 59    3 of 950, 1 of 59
Router and DRC violations            0 and 0              0 and 0              0 and 0              0 and 0
===================================  ===================  ===================  ===================  ===================

The block's power counts the eight tiles at the power of their own run. The
tile's setup slack moved from +40.025 to +39.971 ps (run 012, section 3).

Across the hierarchy the own scripts gave the figures below, on both routed
netlists with every tile's SPEF under its instance.

=========================================  ===================  ===================
Figure                                     1.1 (run 011)        1.2
=========================================  ===================  ===================
Flat setup, functional, SS                 +24.5 ps             +24.5 ps
Flat hold, functional, FF                  +4.8 ps              +5.6 ps
Flat setup, shift, SS                      +621.8 ps            +621.8 ps
Flat hold, shift, FF                       +4.8 ps              +5.6 ps
Clock insertion, SS                        475.4 to 505.6 ps    475.4 to 505.6 ps
Clock skew, SS, TT, FF                     30.3, 27.3, 25.8 ps  30.3, 27.3, 25.8 ps
=========================================  ===================  ===================

Every slack of 1.2 is at least that of 1.1 less 0.1 ps, within the 5 ps
allowed, and hold at each level keeps the 6 ps margin past the uncertainty
with which release 1.1 was repaired.

4 Worst Paths
=============

``make worst-paths`` ran on this run's reports of the changed levels. The
two generated tables equal those in `012-worst-paths.rst
<012-worst-paths.rst>`__, which ``diff`` found to differ from them only in
the blank line between the levels, so that file stands for this run too.

5 Own Scripts
=============

The own scripts ran on the changed levels after the four sign-off runs, and
each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level (placed levels of release 1.1)
``route-gate``       No finding at either level
``scan-shift``       9 tile chains, the new flop's included, and 76 block chains
                     shifted clean on the routed netlists
``xcheck``           No control output unknown after reset, on the patched RTL
                     (tile 2,619 samples, block 6,180)
``flat-timing``      As in section 3
``clock-hierarchy``  As in section 3, over 82,938 register clock pins
``ir-maps``          Four maps, the drop of each net at each changed level
``worst-paths``      Eight tables, section 4
``change-slvt``      1.42% of the tile's cells, 11.31% of the block's, limit 28%
``change-grid``      Every supply segment of the tile unchanged
===================  ==============================================================

``make handoff`` built the views of the changed levels in 57 s. The Liberty
check of the changed block's views passed at each corner, and the bad-input
targets each saw their check refuse the faulty input: the hand-off SDC with
its reference pins dropped, a slow view with one setup arc shifted by 20 ps,
an IR table with one clock gate renamed, a hold report without a slack
line, a VDD table with a row without a voltage, and the changed tile's DEF
with one VDD strap moved (``grid compare: FAIL VDD differs``).

6 Mutants
=========

The four sign-off runs met their mutant bars with the survivors of run 012:
tile 92, 98, 105 and 109 at both tile levels, and block 10 and 13 at both
block levels, whose reasons run 009 gives. The tile caught 30 of 30 drawn
mutants and 16 of 20 in control logic at both tile levels, the block 28 of
30 and 20 of 20 at both block levels. At the changed tile one drawn mutant
lies in the new logic, the clearing write's condition inverted (mutant 5),
and the test list with ``errors_meet_write`` caught it, as in run 012.
Lines and branches were covered in full at every level (the changed tile
194 of 194 lines and 69 of 69 branches, the changed block 314 of 314 and
100 of 100).

7 Record
========

Before the run, ``runs/signoff.csv`` held the figures of release 1.1's
levels from run 011 and those of the changed levels from run 012. The
record check of each of the four runs compared with them and passed. During
and after the run, the size, placement, routing, power, slack, constrained,
exceptions and bench checks of each configuration ran with ``--record`` on
this run's build, one configuration at a time, and ``runs/signoff.csv``
took their figures. They were the figures it held, and the file stayed as
it was, byte for byte.

8 Notes and Unchecked
=====================

The command's notes say what it left out or estimated:

- The DRC deck ran on 36 of the tile's 100 windows and 225 of the block's
  1,125, at both releases' levels. Markers in rules that stock blocks break
  too are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves every corner.
- The block is timed by the tile's Liberty views, and each tile counts with
  the power of its own run in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.

Each level's timing views are written one corner at a time, in a session of
their own (``flow/tile/abstract.tcl`` and ``flow/top/abstract.tcl``, one
make stage a corner), from an SDC without ``set_driving_cell``, so the fast
views hold the fast corner's delays.

9 Not Run and Open
==================

- The four tile mutants that only make tree stage registers load more often
  (92, 98, 105, 109) and the block's 10 and 13 survive; the bars are met.
- The post-route repair stage has not met a setup or slew miss on a routed
  database, and the change's hold repair of touched ends has not had an end
  to repair.
- ``errors_reset_write`` depends on the tests that run before it in one
  bench run. It passes as it is grouped, first in its list. A probe on a
  copy of the block bench outside the repository, with a behavioural model
  of the clock gate cell, measured the clearing write's trip at 9 ring
  cycles both alone and behind other tests, so the trip, which the test
  measures once, is not the cause. The sweep starts a core reset up to 27
  core cycles (four trips less nine) after the write, and expects each
  write to end without an executed reply. The write completes ahead of
  the reset from a delay of 27 or 28 cycles on, by the phase of the 833 ps
  core clock against the 5,000 ps ring clock, which moves by 2 ps each
  ring cycle, so the tests before it decide. The test failed behind
  ``errors_resets`` or ``errors_extract``, and passed alone or behind
  ``credit_edges``. A write that completes before the reset, with its
  executed reply, is the outcome that the interface gives a write that no
  reset ends (interface, section 5), so the weakness is the test's bound on its
  last delay. It is left as released and listed here.
- The bound on rerouted nets counts the router's neighbours of this router
  version; another version could move other neighbours and fail that goal.
- The changed block's frozen start is release 1.1's DEF behind one comment
  line, since the command's own timer cannot read the router's database
  (review finding R22). A frozen check from release 1.1's ``final.odb`` was
  tried again on this build and stopped as before (``incompatible database
  schema revision 0.139 > 0.129``).
- The router's timer reads the tile's setup slack 15.5 ps below the
  sign-off's (+24.5 against +40.0 ps in the flat script), which run 009
  traced to its timer and extraction.
