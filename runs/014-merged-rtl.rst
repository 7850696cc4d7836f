==============================================
014 Merged RTL, Bench Corrections, New Layout
==============================================

Release 1.2's patch was applied to the sources, two weaknesses of the benches
were corrected, and both levels were laid out again from the merged RTL with
the flow of release 1.1. Both levels passed the sign-off command on a
development build, the block before one change to its post-route repair
that the flat timing script called for (section 5). The release run from a
clean checkout is run 015.

1 Sources
=========

Commit e915cb2 applies ``eco/credit_overflow.patch`` of release 1.2 to
``rtl/``, ``model/`` and ``tb/`` unchanged. The RTL freeze moves to that
commit. The benches take the run lists under which release 1.2 signed off
its changed levels (commit e0aca9e), the patch, the changed-register list
and the two configurations of the changed levels leave main (commit
ff13560), and ``make signoff`` and ``make handoff`` work on the levels built
from the sources again (commit 707880c).

Synthesis of the merged RTL gave the counts of release 1.2's patched
synthesis: 31,828 cells and 10,011 flops in the tile, 7,697 cells and 2,909
flops in the block's own logic.

2 Clearing Write and Core Reset
===============================

``errors_reset_write`` failed at 0.769 ns in its released grouping, and at
0.833 ns behind ``errors_extract`` or ``errors_resets``:

.. code-block:: text

   BENCH FAIL errors_reset_write: write before a core reset 27 cycles on ended as ACCESS_EXECUTED

The test started a core reset at up to four trips less eight cycles after a
clearing write, a bound that mixed ring cycles and core cycles, and required
a not-executed reply at every delay. From 26 to 30 core cycles on, by the
phase of the two clocks that earlier tests leave, the write completes before
the reset reaches it, and the interface gives that write its executed reply
(interface, section 5). The bound was the test's, not the design's.

The sweep now runs ten delays in core cycles from the word to past its
reply, at any ratio of the two clocks, with a reset long enough for the ring
side to see it. It accepts an executed or a not-executed reply, fails a lost
or ignored word, and checks the order of events: a not-executed reply must
follow the fall of ``rst_n``, an executed reply must take the measured trip
less at most two ring cycles, ERRORS must read zero after every reset, and
the ten delays must fall on both sides of the reply. The ring reset part
runs five delays at any ratio and accepts a reply that leaves before the
ring side takes the reset.

=============================================  ====================  ====================
Run (block bench)                              0.833 ns              0.769 ns
=============================================  ====================  ====================
``errors_reset_write`` alone                   pass                  pass (failed before)
``errors_reset_write,ring_reset``              pass                  pass (failed before)
``errors_extract,errors_reset_write``          pass (failed before)  pass
``errors_resets,errors_reset_write``           pass (failed before)  pass
``credit_edges,errors_reset_write``            pass                  pass
=============================================  ====================  ====================

Each run printed ``core reset during a clearing write: 6 executed, 4 not
executed, 4 replies before the reset``. With a 3.7 ns ring clock the test
passed too. A sweep of 200 to 400 delays on a scratch copy of the bench,
outside the repository, passed at eight pairs of clock periods from 0.5 to
4.0 ns and 4.3 to 20 ns, and found the executed reply from a delay of 26 to
30 core cycles at every ratio.

The corrected test was run on two probe copies of the RTL, outside the
repository. With the tile's core reset not clearing ERRORS it failed with
``ring: tile 0 address 6 read 0001, expected 0000``. With the ring master
answering an access that a core reset ended as executed it failed with
``errors_reset_write: executed reply 4 ring cycles after a write with a core
reset 0 cycles on``. The ring model of the bench alone passes that second
probe, since it fails an executed reply only after a reset that the ring
side must have seen, so the trip bound of the test is what catches it.

3 Benches at 0.769 ns
=====================

``make bench-period`` builds each level's bench as the sign-off does and
runs every one of its twelve runs with ``+period_ns`` last, 0.769 ns by
default. On commit e915cb2 it failed the block's run
``errors_reset_write,ring_reset`` with the line of section 2, which shows the
target failing. After the correction every run of both benches passed at
0.769 ns and at 0.833 ns, as did the run of each white-box testbench
(section 4). The figures at 0.769 ns are given below.

=============================  ============  ============
Figure                         0.833 ns      0.769 ns
=============================  ============  ============
``tile_mpps_min`` (tile)       600.24 Mpps   650.20 Mpps
``port_mpps_min`` (block)      600.24 Mpps   650.20 Mpps
``deq_latency_max`` (block)    8 cycles      8 cycles
``equal_rank_wait_max``        2,489 / 176   2,489 / 176
=============================  ============  ============

4 Mutant Survivors
==================

The survivors of every run since run 004 were the same six on the merged
RTL, in this draw as before: tile 92 (``busy`` stuck at 1 in the activity
term), 98 (``phase`` stuck at 0 in ``load_even``), 105 (``~rst_n`` inverted in
``load_odd``) and 109 (``active`` stuck at 1 in ``load_odd``), and block 10 (the
clock of slot 130's data gate in tile 0 inverted) and 13 (``phase`` stuck at 0
in ``load_even`` of tile 4). Section 5.4 of the specification now gives every
gate enable, the idle condition, the phase and the rising write edge, which
separate each of them from the design.

The port benches may not look inside the design, since the sign-off also
runs them on netlists. A white-box testbench of each level
(``tb/sched_tile_clock_tb.sv``, ``tb/egress_sched_clock_tb.sv``) runs the port
bench unchanged and checks every tile with ``tb/tile_clock_check.sv``. The
mutant runs simulate a flat netlist in which only ports and kit cells keep
their names, so a direct hierarchical reference did not build there
(``Can't find definition of 'rst_n_q'``). A probe is therefore bound into every
kit clock gate and finds its tile and gate from its instance name, and the
tile's reset, input register and valid bits come from the bench's model. In
every cycle the four stage gate enables must equal those of section 5.4 for
the phase and activity that the checker works out, each data gate must be
enabled exactly for the slot written, and every gated clock may rise only
at a rising edge of ``clk``. Both run as ``[[extra_bench]]`` of the sign-off,
with one run each (``idle_gaps,reset,random`` at the tile,
``idle_gaps,long_wait`` at the block).

Each survivor was applied by hand to a probe copy of the RTL and failed the
white-box run, for example tile 92 with ``tile 0: stage gates enabled S1 S3,
expected none (registered reset 1, phase 0, active 0)`` and block 10 with
``tile 0: gated clock of slot 130 rose while clk is 0, not at a rising edge
of clk``. The sign-off's mutant checks with the white-box benches gave the
results below (``--only design,bench,coverage,mutants``, without the release
bars).

==========  ============================  ============================  ==========
Level       All modules                   Control logic                 Survivors
==========  ============================  ============================  ==========
Tile        30 of 30 (30 without)         20 of 20 (16 without)         none
Block       30 of 30 (28 without)         20 of 20 (20 without)         none
==========  ============================  ============================  ==========

The sign-off counts an extra bench for coverage and mutants but not under
the release bars, so the release run's mutant score is that of the port
benches, with the six survivors, whose bars are met.

5 New Layout
============

Both levels were laid out with the scripts and settings of release 1.1 in
3 min 19 s, and signed off whole on the development build, each ending in
``SIGNOFF PASS`` (tile 26 min, block 53 min). The tile's setup
slack rose from +40.0 to +44.0 ps and its hold slack at FF fell from +12.1
to +10.6 ps; the block gave +64.6 and +7.3 ps.

The flat timing script then failed, with hold of -1.7 ps at FF on one port
path:

.. code-block:: text

   fast    func   hold       -1.7  deq_credit[5] -> g_link[5].u_deq_link.credit_taken$_DFF_P_/D
   flat timing: FAIL, negative slack: hold at fast func, hold at fast shift

The script counts port budgets from the mean clock arrival over all 82,938
registers, which the tiles' 80,088 set, while the block's post-route repair
counts them from the block's own registers. The new tile's clock reaches its
registers in 194.9 ps at SS, against 212.2 ps in release 1.1, and the
hierarchy's mean fell from 487.8 to 470.6 ps at SS and from 303.5 to 294.9
ps at FF, while the block's own registers stayed where its tree put them. So
the block's inputs lost about 9 ps of hold against the flat reference, more
than the 6 ps margin of the repair. The block's post-route repair now pads
the ``clk`` inputs against a minimum delay 10 ps below the SDC's, and reads the
SDC again afterwards (commit 0de8c1f). It routed 358 nets again with 0
router violations, and flat hold at FF came to +5.1 ps.

====================================  ===========  ===========
Figure, block                         Before       After
====================================  ===========  ===========
Flat hold, FF                         -1.7 ps      +5.1 ps
Block hold, FF (sign-off)             +7.3 ps      +7.3 ps
Block setup, SS (sign-off)            +64.6 ps     +64.6 ps
Cell area                             2,536.7 um2  2,547.1 um2
Router violations                     0            0
====================================  ===========  ===========

The slack, electrical, clocks, routing, placement and sdc checks of the
sign-off passed on the repaired block. The flat hold of +5.1 ps is 0.5 ps
below release 1.2's +5.6 ps, by the shift of the tiles' clock.

6 Outline, Pins and Grid
========================

``make release-compare`` lays out release 1.1 again from commit 9f139c4
(4 min 36 s) and compares both routed levels with it:

.. code-block:: text

   sched_tile against release 1.1 (9f139c4)
   pins: 166 of 166 unchanged, 0 moved or lost, 0 added
   VDD: 14010 segments kept, 0 lost, 0 added
   VSS: 14010 segments kept, 0 lost, 0 added
   grid compare: PASS, every supply segment, pin and the outline unchanged
   egress_sched against release 1.1 (9f139c4)
   pins: 727 of 727 unchanged, 0 moved or lost, 0 added
   instances u_tile_?: 8 of 8 placed as before

``make release-compare-bad`` shows it refusing the tile with one VDD strap
moved and with one signal pin moved. The floorplan check passed at both
levels, and the scan shift script shifted all 9 tile chains (1,112 to 1,113
flops) and the block's 76 chains clean.

7 Change Stage
==============

A probe change outside the repository, which inverts the write data of the
SCRATCH register, was run through ``make change`` on the new tile. The stage
first stopped on a scan hop through an inverter pair that timing repair had
left, which it did not follow (``SI of g_entry[104].u_entry.send[0] is driven
through INVx1_ASAP7_75t_L``). It now walks back through inverters (commit
8a010cd), and the probe then ran to GDS: 16 changed registers, 49 cells
added and 30 removed, 0 router violations, every supply segment, pin and the
outline unchanged, and ``make change-equiv`` proved the changed tile equal to
the patched RTL.

8 Not Run and Weaknesses Left
=============================

- The release bars were not applied in this run; run 015 applies them.
- The block's whole sign-off was not repeated after the repair of section 5
  before run 015.

Four weaknesses of the block bench came to light while the test was
corrected and stay as they are, since each run passes at both periods:

- The bench counts the core cycles in a ring cycle by whole numbers
  (``clk_per_ring``, 6 at 0.769 ns for a ratio of 6.5), and its ring model
  and the sweep's bounds use that count. The sweep adds one cycle a trip to
  cover the part cut off, but the model's timing is not exact at a ratio
  that is not whole.
- The ring reset part of ``errors_reset_write`` accepts a write that the
  reset stopped before the tile took it, with ERRORS left set (``kept``), but
  no delay of its sweep produced that outcome in any run, so that branch is
  not exercised.
- ``errors_first_access`` requires the first word after a core reset to
  execute at exactly the third ring edge after the core becomes ready. That
  holds at both periods run, but follows the phase of the two clocks, and a
  ratio not yet run could move it by one edge.
- The probe design whose ring master answers an ended access as executed
  was caught at one delay of the sweep alone (a core reset 0 cycles after
  the write), so that fault rests on a single point of the sweep.
