=============================
009 Design Sign-off, Release
=============================

One ``make signoff`` from a clean checkout rebuilt both levels to GDS, ran
the sign-off command at the tile and at the block under the release bars,
and ran every own script. It ended in ``SIGNOFF PASS`` at both levels with
the own scripts passing, on commit b38dc6b, which is release 1.0.
``make handoff`` followed in the same checkout.

1 Run
=====

The repository was cloned at commit b38dc6b into an empty folder with an
empty ``build/``, and run with a bare environment (the tool paths, the kit
and an empty home) as below.

.. code-block:: sh

   make -j 2 signoff THREADS=4 SIGNOFF_FLAGS=--release
   make handoff THREADS=4
   make liberty-check THREADS=4
   make handoff-sdc-bad liberty-check-bad THREADS=4

The time of each part is given below. The block's layout ran beside the
tile's sign-off, and the two ran slower than alone because a second run of
the block's checks shared the machine until 18:07.

==================================================  ===========  ===============
Part                                                Start (UTC)  Time
==================================================  ===========  ===============
Synthesis and layout of the tile, to GDS and views  17:02:03     2 min 32 s
Sign-off of the tile                                17:04:35     44 min 19 s
Layout of the block, to GDS and views               17:04:35     3 min 57 s
Sign-off of the block                               17:48:54     1 h 35 min 54 s
Own scripts                                         19:24:48     1 min 46 s
``make signoff`` in all                             17:02:03     2 h 24 min 31 s
``make handoff``                                    19:26:34     1 min 13 s
``make liberty-check``                              19:27:47     13 s
The two ``-bad`` targets                            19:28:00     24 s
==================================================  ===========  ===============

2 Verdicts
==========

The verdict lines of both runs are below.

.. code-block:: text

   SIGNOFF PASS sched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

3 Figures
=========

The main figures of both reports are given below. Slack is in functional
mode.

===============================  ========================  ====================================
Figure                           Tile                      Block
===============================  ========================  ====================================
Setup slack, SS                  +43.0 ps                  +52.0 ps
Hold slack, FF                   +8.0 ps                   +10.4 ps
Hold slack, SS                   +24.0 ps                  +30.7 ps
Setup slack, shift mode, SS      +5,791.2 ps               +632.3 ps
Clock latency, SS (mean)         211.8 ps                  511.2 ps
Clock skew, SS                   17.6 ps                   20.2 ps
Port skew, SS                    7.5 ps                    5.7 ps
Placed cells                     37,456                    21,226
Cell area                        6,655.3 um2               2,773.9 um2
Utilization                      70.6%                     71.8%, tiles included
Wire length                      189,567 um                302,781 um
Router and DRC violations        0 and 0                   0 and 0
Power, workload, TT              8.86 mW                   85.1 mW, tiles included
Static IR drop, worst net        0.261% (1.82 mV, VDD)     0.668% (4.67 mV, VSS)
Lines and branches covered       100%, 100%                100%, 100%
Mutants caught, all and control  30 of 30, 16 of 20        28 of 30, 20 of 20
Benches                          600.24 Mpps               600.24 Mpps a port, latency 8 cycles
Goals                            9,588.7 um2, 600.24 Mpps  112,500 um2, 600.24 Mpps, 8 cycles
===============================  ========================  ====================================

The block's drop limit is 1.8% at the measured power, its share of the
specification's 3% at 1.25 times that power. With the tile's own drop the
worst cell sees at most 0.928% at the measured power, or 1.16% at
1.25 times.

4 Flat Timing Against the Tile's Own
====================================

The flat script reads setup inside a tile 17.6 ps worse than the
tile's own sign-off (+43.0 ps). One such path, from
``u_tile_6/u_select.g_octet[3].best_rank[2]`` to
``u_tile_6/u_select.g_block[0].g_group.best_offset[3]``, was timed stage by
stage in both settings and in the steps between them, at SS. The figures are
below, in ps. "Joint inputs" is the router's timer setting that times the
inputs of one gate on a shared net as switching together.

=========================================  ======  =====  =======  ====  =====  =====
Session                                    Launch  Data   Capture  CRPR  Setup  Slack
=========================================  ======  =====  =======  ====  =====  =====
Sign-off, tile alone                       229.6   720.3  192.4    10.0  17.1   43.5
Router, tile alone, sign-off's SPEF        229.4   720.3  192.3    10.0  17.1   43.5
Router, tile alone, flow's SPEF            230.1   726.5  193.4    10.0  16.9   37.9
Router, tile alone, flow's SPEF, joint     230.1   738.9  193.4    10.0  17.0   25.4
Flat, flow's SPEFs                         519.9   726.5  447.2    46.1  16.9   37.9
Flat, flow's SPEFs, joint (the script)     519.9   738.9  447.2    46.1  17.0   25.4
Flat, sign-off's SPEFs                     528.4   720.3  454.8    46.5  17.1   43.5
=========================================  ======  =====  =======  ====  =====  =====

The flat view costs nothing of its own. The top's trunk adds 36.7 ps of
derate spread to both clock paths, and common-path pessimism removal gives
it back (46.1 ps in all, against 10.0 ps in the tile alone). Every tile's
SPEF is read under its instance, and the annotated loads on the path equal
the tile's.

The 17.6 ps come from two settings of the flow. The router times three gates
on the path whose two inputs share a net (two OA33x2, one AO32x1) as
switching together, which adds 12.5 ps of data delay. The flow's extraction
gives the tile 31.5 pF of wire against the sign-off's 28.1 pF, which adds
5.6 ps. With the sign-off's SPEFs and without joint inputs, the flat view
reads +43.5 ps on this path and +42.9 ps worst. The hand-off quotes the
sign-off's figure, and the flat script's stays as a bound on the safe side.
The flat script and the tile's flow were left unchanged.

5 Own Scripts
=============

The own scripts ran on the same build, after the command. Each passed.

===================  ==============================================================
Script               Result
===================  ==============================================================
``floorplan-check``  0 rules failed at either level
``slvt``             1.41% of the tile's cells, 9.28% of the block's, limit 28%
``route-gate``       No finding at either level
``scan-shift``       9 tile chains and 76 block chains shifted clean on the routed
                     netlists
``xcheck``           No control output unknown after reset (tile 2,619 samples,
                     block 6,180)
``flat-timing``      Functional setup +25.4 ps at SS, hold +8.8 ps at FF. Shift
                     setup +628.4 ps at SS, hold +8.8 ps at FF
``clock-hierarchy``  Insertion 477.8 to 509.6 ps and skew 31.8 ps at SS, 28.3 ps at
                     TT, 26.6 ps at FF, over 82,930 register clock pins
``ir-maps``          Four maps, the drop of each net at each level
===================  ==============================================================

6 Mutants
=========

Both levels met their mutant bars. The survivors, with the numbers that this
run drew, are below. Each changes only when a stage register loads or which
clock edge writes an entry, and no port shows it, as run 004 found for the
same mutants.

==============  ===============================================================  ==========================================
Level, number   Mutant                                                           Why no port shows it
==============  ===============================================================  ==========================================
tile 92         ``busy`` stuck at 1 in the activity term (``rtl/sched_tile.sv``      Tree stages load while idle
                line 83), so ``u_select.active`` stays high
tile 98         ``phase`` stuck at 0 in ``load_even`` (``rtl/tile_select.sv``        Even stages load in both phases
                line 92)
tile 105        ``~rst_n`` inverted in ``load_odd`` (line 93)                     Odd stages load outside reset too
tile 109        ``active`` stuck at 1 in ``load_odd`` (line 93)                   Odd stages load while idle
top 10          Clock of one entry's data gate inverted (tile 0, entry 130)      Same data written half a cycle early
top 13          ``phase`` stuck at 0 in ``load_even`` of tile 4                  As tile 98
==============  ===============================================================  ==========================================

An extra load of a tree stage register takes a value that no later stage
reads before the register loads again in its own phase, so these mutants cost
power and change no output. The inverted entry gate writes, at the falling
edge of the write cycle, the same data that the input register holds all
cycle, and nothing reads a slot's data while it is free. The tile caught 30
of 30 drawn mutants and 16 of 20 in control logic, the block 28 of 30 and 20
of 20.

7 Earlier Attempts
==================

A first clean ``make signoff`` with the release bars ran on commit d202f4c.
Its tile run ended in ``SIGNOFF PASS`` after 38.5 minutes, with the figures of
section 3. While its block run went on, the new Liberty check found the
block's views giving the scan outputs of the north tiles up to 82 ps early:
these 36 outputs reached their pins over 55 to 80 ps of M7 wire behind the
last cell, which the views leave out. The block run was stopped, and each of
these outputs now ends in a second repeater beside its pin (commit 6172ea9).
The block's largest scan difference fell from 81.9 to 4.2 ps, within the
check's tolerance.

Before the final run, the block's new layout was judged by the command's
size, placement, routing, power, slack, constrained and exceptions checks
(commit 9defb85). Each passed, and the figures lay within 2% of
``runs/signoff.csv``: setup +52.0 ps, hold +10.4 ps, cell area 2,773.9 um2,
wire length 302,781 um, and 14.2 mW in the block's own cells, which with the
tiles' 70.9 mW of run 006 makes 85.1 mW. The record was therefore left as it
stood for the run. That build held no tile run, so the command counted the
tiles at no power there.

After the run, the block's size, placement, routing, slack and power checks
ran once more on its build with ``--record``, and ``runs/signoff.csv`` took
its figures: setup +52.0 ps, hold +10.4 ps, power 85.09 mW, cell area
2,773.95 um2 and wire length 302,781 um, each within 2% of the old record.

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
  the 8.862 mW of its own run in the block's power.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, with no
  port budget.
- Neither the libraries nor the SDC limit fanout.

Of the project's own checks, ``liberty-check`` failed on six
``deq_credit`` setup arcs, as listed in ``signoff/pending``. Its results are
in the integration notes, section 10. The flat netlists are written under
``build/flat`` even when ``FLAT_DIR`` points elsewhere, which matters only
for a second flat run beside the first.
