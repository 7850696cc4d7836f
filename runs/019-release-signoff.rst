=============================
019 Release 2.1 Sign-off
=============================

Release 2.1 mends two faults of the ring master and one weakness of the
flat timing script. The tile is unchanged. The block was synthesized and
laid out again with the flow of release 2.0, signed off under both grades
with the release bars, and the own scripts ran at both periods. All four
configurations ended in ``SIGNOFF PASS`` and the own scripts passed, on
commit 3cc814b, which is release 2.1. The Liberty check of the hand-off
views failed on one arc (section 6).

1 Causes and Fixes
==================

Reply starved by a word in every ring cycle. The executed reply of an
access, and the not-executed reply of an access that a core reset ended,
both waited for a ring cycle without a word, since a refused word always
took the reply register. With a word in every ring cycle the open access
never ended, every later word was refused, and the register port hung. On
the RTL of release 2.0 the new ring bench reads, at both periods:

.. code-block:: text

   access 25000000 of ring cycle 6 has no executed reply in ring cycle 14
   ring cycle 13: access 25000000 of ring cycle 6 still open in the fourth ring cycle after rst_n fell in ring cycle 9

The outcome of the open access now takes the reply register in the ring
cycle after it is known, and a word refused in that cycle waits one ring
cycle in a late register of 25 flops, as does each word refused right after
a late one. No reply is more than one ring cycle late, and the executed
reply leaves in the eighth ring cycle after its word (interface, section
3.2; review R38).

Request from power-up run as an access. The ring side's request and held
word are cleared or loaded only on ``ring_clk``, and the core launched an
access whenever its ready level and the synchronized request were high. A
request left in the ring side from power-up, before the ring side was reset
with its clock running, was launched as soon as the core was ready. On the
RTL of release 2.0 the power-up bench reads:

.. code-block:: text

   access 04000000 replied 0440beef, expected data 0000
   ring cycle 1232: access 62000078 replied 62404d2c, expected data 0000

The second line is one of nine failures over 48 power-up states with
``ring_clk`` stopped through the core reset. The core side now starts an
access only once it has seen the synchronized request low after its own
reset, and only while the ring's core-ready level is high. That level stays
low for at least 24 core cycles after every core reset (a shift register of
23 flops), so that a running ring side ends an access that a short reset
cut off, or one that it took while it still saw the level high, before the
core may start one (review R39).

A first version held the level low for 14 cycles, two ring periods, and
started on the core's own ready level. A review of the new rules from the
specification and the interface alone showed that a one-cycle core reset
could then meet a word taken on a stale core-ready level: the core launched
it, the ring side ended it not executed, and the next access waited for the
dropped frame, up to two ring cycles past the eighth (review R41). The
same review found six statements of the documents wrong or missing, which
the interface and the specification now state (review R43), and one
weakness that stays open (review R42, section 10).

Flat timing verdict. ``flow/flat_timing.tcl`` counted the unconstrained
endpoints but built its verdict from the slack alone. A count above zero
now fails it, and a third bad case, with the output delay of
``ring_out_valid`` unset, fails at both corners in ``func`` (review R40).

2 Run
=====

A clean clone of commit 415aef8 ran ``make -j 2 signoff THREADS=4
SIGNOFF_FLAGS=--release`` with a bare environment (the tool paths, the kit
and an empty home). It built both levels, laid out the block beside the
tile's first sign-off, and signed off both tile configurations. Continuous
integration had meanwhile failed on that commit: the mutant runs build
every listed bench on the RTL as synthesis reads it, where the ring
master's registers have no hierarchical names, so the first ring bench,
which also held the power-up tests, did not build there. Commit c8de812
moved the power-up tests into a bench of their own, run by ``make
bench-power-up``, and commit 3cc814b changed only the specification and the
review table. The run was therefore stopped as the block's first sign-off
began, the clone was brought to 3cc814b, and the rest ran in it by hand as
``make signoff`` runs it:

.. code-block:: sh

   signoff run signoff/egress_sched_1300.toml --release -j 4
   signoff run signoff/egress_sched.toml --release -j 4
   make floorplan-check slvt route-gate scan-shift xcheck bench-power-up flat-timing \
        clock-hierarchy ir-maps worst-paths release-compare THREADS=4
   make handoff liberty-check THREADS=4
   make handoff-sdc-bad liberty-check-bad handoff-ir-bad worst-paths-bad ir-maps-bad \
        release-compare-bad floorplan-check-bad flat-timing-bad clock-hierarchy-bad \
        route-gate-bad scan-shift-bad xcheck-bad pictures THREADS=4

Between 415aef8 and 3cc814b no input of the tile changed (``git diff
415aef8 3cc814b`` touches the block's benches and configurations, the
Makefile's new target and the documents), and no layout stage of either
level, so the tile's sign-offs and both layouts stand for 3cc814b. The
block's layout in the clone equals, file for file, the DEFs of the working
build from which ``runs/signoff.csv`` was recorded.

The time of each part is given below.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis of both levels, layout of the tile        20:50:59     2 min 32 s
Sign-off, ``sched_tile_1300``, beside CI            20:53:31     25 min 1 s
Layout of the block, to GDS and views               beside       ended before
                                                                 21:18:32
Sign-off, ``sched_tile``, beside CI                 21:18:32     25 min 39 s
Sign-off, ``egress_sched_1300``                     21:44:22     49 min 21 s
Sign-off, ``egress_sched``                          22:33:43     44 min 15 s
Own scripts                                         23:17:58     6 min 14 s
Hand-off, Liberty check, bad inputs, pictures       23:24:12     3 min 12 s
==================================================  ===========  ===============

Continuous integration (``.ci/run``) failed on 415aef8 in 13 min 27 s at
the block's mutants check, as above, and passed on a clean clone of
c8de812 in 19 min 36 s, beside the tile's sign-offs.

3 Verdicts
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
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen,
   antenna, rebuilt, faults

Every figure of both tile runs equals run 018's, the simulation's run time
aside.

4 Before and After
==================

The block's figures of release 2.0 (run 018) and release 2.1 under each
grade are given below, from the sign-off command, in functional mode unless
named, setup at SS and hold at FF. The tile's are those of run 018,
section 3.

=============================  ==================  ==================  ==================  ==================
Figure                         Block 2.0, 1.3 GHz  Block 2.1, 1.3 GHz  Block 2.0, 1.2 GHz  Block 2.1, 1.2 GHz
=============================  ==================  ==================  ==================  ==================
Synthesized cells              8,068               8,211               same                same
Placed cells                   18,746              18,344              same                same
Flops                          2,909               2,958               same                same
Hold cells                     1,262               1,147               same                same
Cell area                      2,567.0 um2         2,536.2 um2         same                same
Utilization                    71.62%              71.60%              same                same
Wire length                    304,445 um          305,890 um          same                same
Power, workload, TT            90.808 mW           90.883 mW           83.883 mW           83.960 mW
Of it leakage                  56.1 uW             52.2 uW             56.1 uW             52.2 uW
Setup slack, SS                +16.9 ps            +36.6 ps            +80.9 ps            +100.6 ps
Setup slack, TT                +137.0 ps           +137.9 ps           +201.0 ps           +201.9 ps
Hold slack, FF                 +7.9 ps             +8.0 ps             +7.9 ps             +8.0 ps
Hold slack, TT                 +14.3 ps            +14.8 ps            +14.3 ps            +14.8 ps
Hold slack, SS                 +26.9 ps            +27.7 ps            +26.9 ps            +27.7 ps
Setup slack, shift, SS         +550.0 ps           +530.9 ps           +614.0 ps           +594.9 ps
Clock latency, SS, mean        497.4 ps            496.4 ps            same                same
Clock skew, own registers, SS  22.6 ps             38.3 ps             same                same
Port skew, worst corner        9.1 ps              13.3 ps             same                same
Worst drop of the level        0.864%              0.639%              0.798%              0.591%
Scan chains                    3 of 950, 1 of 59   3 of 958, 1 of 84   same                same
SLVT share of cells            11.22%              10.98%              same                same
Router and DRC violations      0 and 0             0 and 0             same                same
Bench throughput               650.20 Mpps         650.20 Mpps         600.24 Mpps         600.24 Mpps
Dequeue latency                8 cycles            8 cycles            8 cycles            8 cycles
Mutants, all and control       28/30, 19/20        28/30, 19/20        28/30, 20/20        28/30, 20/20
Lines and branches covered     100%, 100%          98.5%, 99.1%        100%, 100%          98.5%, 99.1%
=============================  ==================  ==================  ==================  ==================

"same" stands for the figure of the 1.3 GHz column. The block's power
counts the eight tiles at the power of their own run at the same grade, and
its hold cells (1,145 added and 2 sized in place), leakage and SLVT share
only its own cells. Coverage and mutants are those under the release bars,
which count the locked benches alone; the new lines of the ring master that
only the new benches reach are why coverage fell below 100%.

Across the hierarchy the own scripts gave the figures below, on both routed
netlists with every tile's SPEF under its instance.

=========================================  ===================  ===================  ===================  ===================
Figure                                     2.0 at 769 ps        2.1 at 769 ps        2.0 at 833 ps        2.1 at 833 ps
=========================================  ===================  ===================  ===================  ===================
Flat setup, functional, SS                 +9.0 ps              +16.6 ps             +71.8 ps             +80.6 ps
Flat hold, functional, FF                  +7.3 ps              +7.4 ps              +7.3 ps              +7.4 ps
Flat setup, shift, SS                      +550.0 ps            +530.9 ps            +614.0 ps            +594.9 ps
Unconstrained endpoints, every corner      not recorded         0                    not recorded         0
Clock insertion, SS                        477.1 to 511.1 ps    482.9 to 521.2 ps    same                 same
Clock skew, SS, TT, FF                     34.0, 31.2, 29.6 ps  38.3, 31.6, 28.7 ps  same                 same
Drop of both levels                        1.17%                0.945%               1.08%                0.873%
Drop of both levels at 1.25 times power    1.46%                1.18%                1.35%                1.09%
=========================================  ===================  ===================  ===================  ===================

The block's own worst setup path is no longer the flat worst: flat setup at
769 ps is the tile's ``g_entry[29].u_entry.rank[2]`` to
``u_select.g_quad[7].g_group.runner_rank[3]`` path inside ``u_tile_0``,
which the router's timer reads 5.6 ps below the tile's sign-off (run 017,
section 2).

The block's worst setup path keeps the cause that run 015 named:
``u_ts_fanout.ts_corner[0]`` to ``g_link[0].u_enq_link.tile_enq_due``, 18
cells and 673.0 ps of data, +36.6 ps at 769 ps, whose capture clock
(462.4 ps) arrives 66.1 ps before the launch clock (528.5 ps), less 54.5 ps
of CRPR. The tables of ``make worst-paths`` are in
`019-worst-paths.rst <019-worst-paths.rst>`__.

The new layout keeps every limit with the margins above. Margins of
release 2.0 that it does not keep: the block's own skew (22.6 to 38.3 ps)
and with it the skew across the hierarchy (34.0 to 38.3 ps, limit 120 ps)
and the greatest insertion (511.1 to 521.2 ps, limit 650 ps); the port skew
(9.1 to 13.3 ps); and the shift-mode setup of
``u_ring_master.held_write`` to ``launch_write`` under its bound of one
core period (+550.0 to +530.9 ps at 769 ps). None was traced beyond the
worst path, since each stays far inside its limit. Setup at SS gained 19.7
ps at 769 ps, the drop of the block fell from 0.864 to 0.639%, and the
block's hold cells from 1,262 to 1,147.

5 New Tests
===========

Each new test ran on the ring master of release 2.0 (the same tree with
that one file) and on this release's, at 769 and 833 ps, built as the
sign-off builds a bench. The first failing line on release 2.0 was the same
at both periods.

==================  ================  ===========  ==================================================================
Test                Release 2.0       Release 2.1  First failing line on release 2.0
==================  ================  ===========  ==================================================================
``stream``          FAIL, 8 errors    pass         access 25000000 of ring cycle 6 has no executed reply in ring
                                                   cycle 14
``stream_one``      FAIL, 3 errors    pass         access 55000000 of ring cycle 6 has no executed reply in ring
                                                   cycle 14
``stream_reset``    FAIL, 18 errors   pass         ring cycle 13: access 25000000 of ring cycle 6 still open in the
                                                   fourth ring cycle after rst_n fell in ring cycle 9
``power_up_a``      FAIL, 1 error     pass         access 04000000 replied 0440beef, expected data 0000
``power_up_b``      FAIL, 9 errors    pass         ring cycle 1232: access 62000078 replied 62404d2c, expected data
                                                   0000
==================  ================  ===========  ==================================================================

On this release ``stream`` ran 428 ring cycles with 420 words, 42 executed
and 378 refused, 126 of them one ring cycle late, and an access started in
every tenth ring cycle; ``stream_one`` 328 ring cycles with 32 accesses
executed; ``stream_reset`` ten core resets of 1 to 20 cycles, every one of
which met an open access. ``power_up_b`` read the 32 writable tile
registers after each of 48 power-up states with ``ring_clk`` stopped
through the core reset, 1,536 reads, all executed and zero. Runs of the
release 2.0 copy dropped only the forces on registers that it lacks.

6 Own Scripts
=============

The own scripts ran on the routed levels of this run, and each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level
``slvt``             1.23% of the tile's 35,398 cells (435), 10.98% of the block's
                     18,344 (2,014), limit 28%
``route-gate``       No finding at either level
``scan-shift``       9 tile chains and the block's 76 chains shifted clean on the
                     routed netlists, 1,241 and 1,086 edges at 10 ns
``xcheck``           No control output unknown after reset at either level
``bench-power-up``   ``power_up_a`` and ``power_up_b`` passed at 769 and 833 ps
``flat-timing``      As in section 4, at 769 and 833 ps, with no unconstrained
                     endpoint at any corner or mode
``clock-hierarchy``  As in section 4, over 82,962 register clock pins
``ir-maps``          Four maps from the 1.3 GHz runs, the drop of each net at each
                     level
``worst-paths``      Sixteen tables, eight for each grade, in
                     `019-worst-paths.rst <019-worst-paths.rst>`__
``release-compare``  Both levels against release 1.3's routed levels, laid out
                     again from commit fc55d0b: tile 166 of 166 pins, 14,010 VDD
                     and 14,010 VSS segments unchanged; block 727 of 727 pins, 8
                     of 8 tiles placed as before, 49,056 VDD and 48,325 VSS
                     segments unchanged; the outlines unchanged
===================  ==============================================================

``make handoff`` built the views of both levels with the SDCs of both
grades. The Liberty check of the block's views failed on one arc of the
2,836 port figures at each corner, which run 018's views had passed:

.. code-block:: text

   slow scan_out[75] early rise against ring_clk: view 253.91, routed 256.73, difference -2.82 over 2.54
   liberty check: FAIL, 1 arcs

The ring chain's scan output is driven by the flow's port buffer
``scan_out_75_buffer`` (``BUFx2``) at (18.5, 6.2) um, 9.7 um from its pin,
inside the 20 um from which the post-route repair drives an output from a
buffer beside the pin, and the view counts no wire after the last cell. The
chain grew from 59 to 84 flops, and its last flop and port buffer were
placed afresh. The miss stands in signoff/pending, and its table is in
doc/integration.rst, section 10. A new layout with the pin buffer, and its
sign-off, did not fit in this run. Each bad-input target saw
its check refuse the faulty input, among them the new third case of
``flat-timing-bad``:

.. code-block:: text

   flat timing: FAIL, unconstrained endpoints at slow func: 1, unconstrained endpoints at fast func: 1
   flat timing refused constraints that leave an endpoint unconstrained

7 Mutants
=========

Under the release bars the sign-off counts the locked benches alone. The
block's draw moved by one number with the new RTL: the mutant that was 98
in run 018 (bit 4 of the reset value of tile 6's DEQ_COUNT) is now 97.

- Tile, both grades: survivors 92, 98, 105 and 109, as in run 018.
- Block, 1.3 GHz: survivors 10 and 13 (all) and 97 (control), as in run
  018; 28 of 30 and 19 of 20.
- Block, 1.2 GHz: survivors 10 and 13 (all), as in run 018; 28 of 30 and
  20 of 20, since ``test=random,seed=2`` catches mutant 97 at 833 ps.

No survivor lies in the ring master. A mutant run of
``egress_sched_1300`` with the locked bench alone on the first mend's RTL
(commit 87b6028) gave the same three survivors.

8 Record
========

The size, placement, routing, power, slack, constrained and exceptions
checks of both block configurations ran with ``--record`` on the working
build of commit 6dceb38, whose block layout is the one signed off here, and
``runs/signoff.csv`` took their figures (commit 415aef8). The tile's rows
are unchanged. The record check of all four sign-offs passed.

9 Notes and Unchecked
=====================

- The DRC deck ran on 36 of the tile's 100 windows and 225 of the block's
  1,125. Markers in rules that stock blocks break too (17,555 at the tile,
  212,638 at the block) are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves the slow and the fast corner.
- The block is timed by the tile's Liberty views, each written in a session
  of its own for its corner, and each tile counts with the power of its own
  run at the same grade in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- The power-up bench runs outside the sign-off, so its lines count for
  neither coverage nor mutants.
- The review of the new rules worked its cases from the documents alone; it
  read no RTL and ran nothing.

10 Not Run and Open
===================

- ``make liberty-check`` fails on one arc, ``scan_out[75]`` early rise at SS,
  by 0.28 ps over its tolerance (section 6), listed in signoff/pending.
- ``make bench-period`` was not repeated; the benches at 0.769 ns ran in
  each 1.3 GHz sign-off.
- The core-ready level and ``deq_credit_ready`` rise at one ``clk`` edge, so
  with real delays the first word after a core reset can be taken one ring
  cycle after the third ring edge in about one ring phase in forty (review
  R42). Not fixed, since letting the level lead would change the first
  access that the locked bench checks.
- At 833 ps the first access after a ring reset that ended an access the
  core had launched can get its reply in the ninth ring cycle; the interface
  states it, and no test meets the case.
- The causes of the worst setup paths at the tile and the block, of the
  block's higher skew and of its lower shift-mode margin were not traced
  beyond the worst path.
- The post-route repair has still not met a setup or slew miss on a routed
  database.
