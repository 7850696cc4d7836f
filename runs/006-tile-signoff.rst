==========================
006 Whole Sign-off, Tile
==========================

The sign-off command ran in full on the routed tile of run 005, with the
tile bench of commit 61cfd38, from a clean checkout of commit fb890e7 at
eight threads. It took 33 minutes and ended in ``SIGNOFF PASS``.

1 First Run
===========

A first whole run at commit ad7a46c failed on the pending list
alone. Every check of the tile passed, but the rows written before routing
(antenna, lvs, electrical, parasitics, slack, clocks, routing, coverage,
gatesim, drc, power, ir and record) had nothing left under them, which the
command counts as a failure. The rows were removed (commit fb60608). Its
figures equal those below.

2 Result
========

The verdict line and the main figures of the run's report are below.

.. code-block:: text

   SIGNOFF PASS sched_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

===================================  ======================
Figure                               Value
===================================  ======================
Setup slack, functional, SS          +43.0 ps
Hold slack, functional, FF           +8.0 ps
Hold slack, functional, SS           +24.0 ps
Setup slack, shift, SS               +5,791 ps
Clock latency, SS (mean)             211.8 ps
Clock skew, SS                       17.6 ps
Port skew, SS                        7.5 ps
Placed cells                         37,456
Cell area                            6,655.3 um2
Utilization                          70.6%
Wire length                          189,567 um
Router violations                    0
DRC violations (judged rules)        0
Power, workload, TT                  8.86 mW
Static IR drop, VDD                  1.83 mV (0.261%)
Lines and branches covered           100%, 100%
Mutants caught, all and control      30 of 30, 16 of 20
===================================  ======================

The limit on the tile's static drop is 0.6% at the measured power, its share
of the specification's 3% at 1.25 times that power. The drop includes the
M6 straps between the top's M7 crossings, because the supply pins are short
M6 shapes at those crossings only (R17). The IR maps of both nets are
``doc/images/ir_sched_tile_VDD.png`` and ``ir_sched_tile_VSS.png``. The
machine held at most 25.1 GB in use during the run, the other work on it
included, against 48 GB (R12).

.. image:: ../doc/images/ir_sched_tile_VDD.png
   :width: 200

3 Notes of the Run
==================

The command's notes say what it left out or estimated:

- The kit has no antenna rules, so the antenna check does not apply.
- The DRC deck ran on 36 of the die's 100 windows, and 18,047 markers lie in
  ten rules that stock blocks break too, which are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- One set of RC rules serves the slow and the fast corner.
- Power comes from a run without cell delays, so glitch power is left out.
- Equivalence and gate simulation compare with ``scan_en`` at 0, and leave
  the scan outputs out.
- The four surviving control mutants (92, 98, 105 and 109) only make the
  tree's stage registers load more often; no port shows them (run 004).

4 Own Scripts
=============

The project's own scripts ran on the same layout. Each passed.

===================  ===============================================================
Script               Result
===================  ===============================================================
Scan shift           9 chains of 1,112 to 1,113 flops, every bit out as shifted in
Reset X check        600 cycles, no control output unknown after reset
SLVT share           529 of 37,456 cells, 1.41%
Floorplan check      0 rules failed
Route gate           every item passes in both modes at both corners
===================  ===============================================================
