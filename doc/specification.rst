======================================
Egress Scheduler (egress_sched)
======================================

1 Design
========

The egress scheduler serves one pipe of eight 400G ports of a 51.2 Tb/s
switch. For each port it holds packet descriptors and returns, every second
core cycle, the descriptor of lowest rank among those whose send time has been
reached. Each port has a tile (``sched_tile``) that is hardened once and placed
eight times in a 4 x 2 array. The top level (``egress_sched``) holds the
enqueue and dequeue links, the time stamp distribution, the register ring
master and the reset synchronizers. The kit is ASAP7, and the design has no
macros and no memories. Every store is built from flip-flops because every
entry is compared in every cycle. One layout is built for a core clock of
1.3 GHz (769 ps) and is signed off at that grade and at 1.2 GHz (833 ps), as
section 15 describes.

A descriptor is 44 bits: a 16-bit rank, a 16-bit send time and a 12-bit queue
tag. A lower rank is served first. The tag is all that leaves the block.

Each tile takes one enqueue and returns one dequeue every two cycles,
sustained, with all entries valid. At 1.2 GHz that is 600 Mpps a port, which
covers 400G at the minimum frame size, and at 1.3 GHz it is 650 Mpps.

1.1 Sizing parameter
--------------------

The tile has ENTRIES descriptor slots. The accepted range is 64 to 160. The
value is set from the first synthesis so that the whole block comes nearest
326,000 placed cells (section 12). The top instantiates the tiles with no
parameter override, so the value is the tile's default.

2 Names
=======

The names below are fixed.

========================  ==================================================
Item                      Name
========================  ==================================================
Top level                 ``egress_sched``
Hardened partition        ``sched_tile``, instances ``u_tile_0`` to ``u_tile_7``
Modes                     ``func``, ``shift``
Clocks in ``func``        ``clk`` (769 or 833 ps), ``ring_clk`` (5 ns, top only)
Clocks in ``shift``       ``scan_clk`` on port ``clk`` (10 ns), ``scan_ring_clk`` on port ``ring_clk`` (10 ns, top only)
Resets                    ``rst_n``, ``ring_rst_n`` (top, asynchronous, active low); ``rst_n`` (tile, synchronous)
========================  ==================================================

Tile ``i`` sits in row ``i / 4`` (row 0 is south) and column ``i % 4``
(column 0 is west). Enqueue link ``i`` and dequeue link ``i`` belong to tile
``i``.

3 Eligibility, Order and Exclusions
===================================

3.1 Eligibility
---------------

A descriptor with send time ``s`` is due at time stamp ``now`` when

.. code-block:: text

   (now - s) mod 2^16 < 2^15

The test is sticky. It is applied to a descriptor in every cycle from the
cycle after the block takes it at the west edge, and once it has passed,
the descriptor stays due until it is extracted. A descriptor that waits longer
than half the time range, in a link or in a tile, therefore never falls back to
not due. Each register that holds a descriptor on its way to a tile carries a
due bit and applies the test against the time stamp that it sees (section
6.3). The due bit is written into the entry's eligible flag.

In a tile, each entry holds a registered eligible flag ``elig``. For an entry
that stays valid, ``elig`` in cycle u+1 is ``elig(u) or due(ts(u), send)``,
where ``ts(u)`` is the tile's registered time stamp in cycle u. For an entry
written at the end of cycle u, ``elig`` in cycle u+1 is
``enq_due or due(ts(u), send)``, taken from the tile's input register. The
flag is cleared with the valid bit.

3.2 Order
---------

The key of an entry is {not eligible, rank}. The selection returns the entry
of lowest key among the valid, eligible and not excluded entries. Equal keys go
to the lower slot index. The order among equal ranks is therefore not the
arrival order: slots are refilled from the lowest free index, so with equal
ranks at full rate the lowest few slots are served in turn and an entry in a
higher slot can wait without bound. A queue manager that needs arrival order
among equal ranks must encode it in the rank. This is a known limitation.

A selection that finds no valid, eligible entry has no winner.

3.3 Selections and exclusions
-----------------------------

The tile has a phase register that is 0 in the first cycle after reset and
toggles in every cycle. A selection starts in every phase-0 cycle. Selection
``j`` reads the entries in cycle ``2j`` (counted from reset), passes four
register stages, and its winner stands in the winner register in cycles
``2j+4`` and ``2j+5``.

A winner is extracted only in the first cycle in which it stands in the winner
register (a phase-0 cycle), and only if the tile's credit count is above zero
in that cycle. Without a credit in that cycle the winner is dropped, and the
next selection's winner is used. A winner is never acted on in its second
cycle. Let ``X(u)`` be true when a winner is extracted in cycle ``u``, and
``W(u)`` its slot.

Two selections are in flight at once, so a selection must not return the
winner extracted while it was in the tree. Selection ``j`` therefore excludes
two slots:

- ``W(2j)`` if ``X(2j)``: the slot extracted in the cycle in which selection j
  reads the entries, masked at the leaves of the tree;
- ``W(2j+2)`` if ``X(2j+2)``: the slot extracted while selection j is in its
  third stage, excluded by taking the runner-up of its group of eight.

The candidates of selection ``j`` are the slots ``s`` with
``valid(2j) and elig(2j)``, without the two slots above. The winner in cycles
``2j+4`` and ``2j+5`` is the candidate of lowest {rank, index}, or none.

Only an extracted winner is excluded. A winner that is dropped for lack of a
credit stays valid and can win again.

3.4 Extraction and slot reuse
-----------------------------

In an extraction cycle ``u`` the slot's valid bit and eligible flag are
cleared at the end of cycle ``u``, its tag is read, and the tile's dequeue
output register holds {valid, tag} in cycle ``u+1``. The credit count falls
by one.

A slot freed in cycle ``u`` reads as free from cycle ``u+1`` and can be
written again at the end of cycle ``u+1``. No exclusion can name it after
cycle ``u``: the selection that reads the entries in cycle ``u`` masks it, the
one in its third stage in cycle ``u`` excludes it, and every later selection
reads it as free or as its new content.

3.5 Insertion
-------------

A descriptor in the tile's input register in cycle ``u`` is written at the end
of cycle ``u`` into the lowest free slot. Insert and extract in one cycle act
on different slots, since the extracted slot is still valid in that cycle. A
descriptor that finds no free slot is dropped. The tile's ready rule (section
5.2) prevents this for a sender that keeps to it.

4 Credits and Dequeue
=====================

4.1 Credit count
----------------

Egress grants each tag in advance with a credit, a one-cycle pulse on
``deq_credit``. Each tile holds a credit count of six bits. In cycle ``u`` the
count is the register value. A credit in the tile's input register in cycle
``u`` adds one for cycle ``u+1``, and an extraction in cycle ``u`` takes one
for cycle ``u+1``. A credit and an extraction in one cycle leave the count
unchanged. The extraction in that cycle is decided on the register value, so a
credit that arrives in the tile's input register in a cycle with a count of
zero does not allow an extraction in that same cycle. The count saturates at
63: egress must not hold more than 63 credits of one port outstanding, and a
credit beyond that is ignored.

From release 1.2 on, a credit that is ignored at 63 sets CREDIT_OVERFLOW in
the tile's ERRORS register (doc/interface.rst, section 4), so that a
disagreement between egress and the tile on the credits can be seen. A credit
at 63 in a cycle with an extraction leaves the count at 63 and is no overflow.
The flag is set in the cycle after the overflow and stays set until a ring
write with bit 0 at 1 clears it. An overflow in the cycle of such a write
wins, so that no overflow is lost. Only the core reset clears it. The register
came in release 1.2 as an engineering change on the routed tile of release
1.1, and is in the RTL from release 1.3 on (section 14).

After reset the count is zero. ``deq_credit_ready`` is low from the third
rising edge of ``clk`` after ``rst_n`` falls until the tiles can count
credits. Egress must send no credit while it is low, and at each rise it
discards its old credit state and grants its free space again. A credit sent
while ``deq_credit_ready`` is low is ignored.

4.2 Why each link ends in a register
------------------------------------

A tag is extracted only against a credit that the tile already holds, so a tag
never waits at the east edge, and a tile extracts at most one tag every two
cycles. An output FIFO there would never hold more than one tag. Each dequeue
link therefore ends in a register that holds a tag for one cycle, and
``deq_valid`` of one link is never high in two consecutive cycles.

4.3 Dequeue latency
-------------------

The latency is counted from the cycle in which ``deq_credit[i]`` is high at the
port to the cycle in which the tag's ``deq_valid[i]`` is high at the port. The
limit of 11 cycles applies to a single credit that comes at least two cycles
after the previous one, with a tile count of zero before it and an eligible
entry that is not excluded and has been in the tile for at least six cycles.
The path is planned as below.

=====  =======================================================
Cycle  Step
=====  =======================================================
0      Credit at the east port
1      Credit input register at the east edge
2      Credit transport register
3      Tile input register
4      Credit count above zero
4, 5   Extraction in the next phase-0 cycle, tag read
5, 6   Tile dequeue output register
6, 7   Tag transport register
7, 8   Output register at the east edge, tag at the port
=====  =======================================================

The latency is 7 or 8 cycles, by the phase in which the credit arrives.
Credits captured in consecutive cycles are used in consecutive phase-0 cycles,
so the n-th of a burst leaves two cycles after the one before it.

5 Tile
======

5.1 Units
---------

The tile contains the units below.

==================  ==============================================================
Module              Function
==================  ==============================================================
``tile_insert``     Free-slot finder (lowest free index), write select, occupancy
``tile_entry``      One entry: rank, send time, tag, valid, eligible flag, write clock gate
``tile_select``     Comparator tree in four stages with both exclusions
``tile_extract``    Credit count, extraction, valid clear, tag read, dequeue output register
``tile_ring_node``  Ring node with the tile's registers
``sched_tile``      Input and output registers, phase, idle clock gate
==================  ==============================================================

5.2 Ports and protocol
----------------------

Every input is registered at the tile's edge, and every output is a
register. The ports are listed in doc/interface.rst. The enqueue port has no
handshake in the same cycle: ``enq_ready`` is a level that the tile raises when
at least four slots are free. It is the register of
``occupancy_next <= ENTRIES - 4``, where ``occupancy_next`` is the number of
valid slots after the current cycle's writes and clears. A sender may present a
descriptor in cycle ``t+2`` only if ``enq_ready`` was high in cycle ``t``, and
at most one in each cycle. With the top's return and transport registers this
is the rule that ``enq_link`` keeps, and no descriptor then finds the tile
full. ``enq_ready`` is low in the first cycle after reset.

5.3 Comparator tree
-------------------

The stages of a selection are below. Each stage register loads only in the
phase given, through its own clock gate.

=====  ===============  =====================================================
Stage  Loads at end of  Work
=====  ===============  =====================================================
S1     phase 0          Key forming, leaf mask, best and runner-up of each group of four
S2     phase 1          Best and runner-up of each group of eight
S3     phase 0          Group of eight takes its runner-up where its best is ``W(u)`` and ``X(u)``; two tree levels
S4     phase 1          Remaining levels, winner slot, rank and found flag (the winner register)
=====  ===============  =====================================================

The exclusion of S3 is two stages before the winner register because a
selection starts every two cycles. S3 and S4 carry this loop and may use SLVT
cells. A runner-up merge compares both candidate pairs in parallel, so it
costs one compare and two select levels.

5.4 Clock gates
---------------

All clock gates are instances of ``cell_clock_gate``, whose test enable is
``scan_en``. Each entry has a gate on its 44 data flops, enabled by that
entry's write. The four stage gates of the tree are enabled by their phase and
by the tile's activity: the tile is active while a slot is valid, while a
descriptor is in its input register, and for five cycles after the last cycle
in which either held. Five cycles let a selection that saw the last entry
drain to the winner register. The phase, valid bits, eligible flags, the
insert path, the credit count, the winner register's fresh mark, the dequeue
output register and the ring node stay on the free clock. The fresh mark is
set at the end of a phase-1 cycle in which S4 loaded and is clear otherwise,
so a winner left in a stopped stage is never acted on.

The enable of each gate in a cycle in which the tile's registered reset is
high is given below. The tile is idle in every cycle in which it is not
active, and a reset cycle ends the five-cycle count, so a tile is active after
a reset only once a slot is valid or a descriptor is in its input register.

=========================  ===========================================================
Gate                       Enabled in exactly the cycles in which
=========================  ===========================================================
Entry data gate of slot i  the insert unit writes slot i
S1 and S3                  the tile is active and the phase is 0
S2 and S4                  the tile is active and the phase is 1
=========================  ===========================================================

In a cycle in which the registered reset is low, all four stage gates are
enabled, so that the reset clears the present bits of every stage. The phase
is 0 in the first cycle after a reset cycle and toggles in every cycle,
active or idle. A gated register loads only at the rising edge of ``clk`` that
ends a cycle in which its gate is enabled, and holds its value at every other
edge. No register of the tile is written at a falling edge of ``clk``, so the
data flops of a slot change only at the rising edge that ends the slot's
write cycle. None of these enables reaches a port: an extra load costs power
and changes no output, so the benches check them inside the design (section
13).

5.5 Ring node and registers
---------------------------

The tile ring runs on ``clk``. The node registers each frame at its input,
acts on it, and registers it at its output, so it delays a frame by two
cycles. A frame whose status is pending and whose hop count is zero is
executed here: a read returns the register's value in the data field, a write
loads the register, and the status becomes executed. A pending frame with a
non-zero hop count has its hop count lowered by one. Other frames pass
unchanged. The registers are listed in doc/interface.rst.

6 Top Level
===========

6.1 Units
---------

The top contains the units below.

=====================  =============================================================
Module                 Function
=====================  =============================================================
``enq_link`` (8)       West input register, FIFO of four, due test, transport register
``deq_link`` (8)       Credit input and transport registers, tag transport and east output registers
``ts_fanout``          Time stamp input register and one transport register for each tile
``ring_master``        Ring-clock front end, request and acknowledge crossing, tile ring master
``reset_sync`` (2)     Two-flop synchronizer on each reset, behind ``cell_sync``
``egress_sched``       Tile array, reset distribution, ready level, tile ring registers
=====================  =============================================================

6.2 Enqueue link
----------------

A transfer takes place at the west edge in every cycle in which
``enq_valid[i]`` and ``enq_ready[i]`` are both high. The link's registers act
as below, with ``ts_c(u)`` the corner register of the time stamp in cycle
``u``.

- Input register: holds a descriptor taken in cycle ``t`` during cycle
  ``t+1``, and pushes it into the FIFO at the end of that cycle with the due
  bit ``due(ts_c(t+1), send)``. It never holds a descriptor longer.
- FIFO of four: in every cycle each held descriptor's due bit takes
  ``due(ts_c(u), send)`` in. The oldest descriptor is popped in a cycle ``u``
  in which the FIFO is not empty, the ready level of section 7.1 is high, and
  the return register holds a high tile ``enq_ready``. A push and a pop can
  happen in one cycle. A descriptor is never pushed and popped in one cycle,
  so it spends at least one cycle in the FIFO.
- Transport register: holds the popped descriptor in cycle ``u+1``, with due
  bit ``due_head(u) or due(ts_c(u), send)``, and drives the tile's
  ``enq_valid``, ``enq_data`` and ``enq_due``.
- Return register: holds in cycle ``u`` the tile's ``enq_ready`` of cycle
  ``u-1``.
- ``enq_ready[i]`` is a register. It is high in cycle ``t+1`` when the ready
  level is high and the FIFO holds at most two descriptors after the pushes
  and pops of cycle ``t``. At most one more transfer can then follow before the
  output falls, so the FIFO never overflows and a transfer is never refused
  once taken.

A pop in cycle ``u`` presents the descriptor at the tile's port in cycle
``u+1``, and was allowed by the tile's ``enq_ready`` of cycle ``u-1``, which is
the tile's rule of section 5.2.

6.3 Time stamp
--------------

``ts_now`` is registered once at the southwest corner and once more beside
each tile, and the tile registers it at its edge. A time stamp at the port in
cycle ``c`` is used by every tile's eligibility test in cycle ``c+3``. The
links' due test uses the corner register, that is the time stamp of cycle
``c-1`` in cycle ``c``.

6.4 Dequeue link
----------------

The credit input register takes ``deq_credit[i]`` in cycle ``t`` only while
``deq_credit_ready[i]`` is high in that cycle, and holds it in cycle ``t+1``.
The transport register holds it in cycle ``t+2`` and drives the tile's
``deq_credit``. A tag at the tile's output in cycle ``u`` is held by the tag
transport register in cycle ``u+1`` and by the east output register, which
drives ``deq_valid[i]`` and ``deq_tag[i]``, in cycle ``u+2``.
``deq_credit_ready[i]`` is a register that holds the ready level of the cycle
before. The latency is given in section 4.3.

6.5 Register ring
-----------------

The ring port on ``ring_clk`` takes one word in each ring cycle and answers
every word with exactly one reply word on ``ring_out``. The ring-clock side
starts an access towards the core with a request level and holds the request
word stable until the core raises the acknowledge level. These two levels are
the only crossing between ``ring_clk`` and ``clk``, each through a two-flop
synchronizer, together with a core-ready level into ``ring_clk``. The core side
sends the access round the tile ring, which visits the tiles in the order 0, 1,
2, 3, 7, 6, 5, 4 before it returns to the master, with one top register
between neighbours.

A word is answered "not executed" (status 10), with its fields echoed, when
the core is not ready (reset, or tiles not yet out of reset), when an access is
still in flight, or when the previous access's acknowledge has not yet fallen.
The requester repeats such an access. The reply that ends an access takes the
reply register in the ring cycle after the ring side sees the acknowledge, or
sees the core-ready level low, whatever word comes in that cycle. A word
refused in that cycle waits one ring cycle in a late register, and so does
each word refused in the cycle right after a late one, until a cycle brings
no refusal. The port so keeps one reply word a ring cycle, no reply is more
than one cycle late, and the late register never holds two words, since it is
empty from the cycle in which an access starts until that access ends. The
ring cycles and the word formats are in doc/interface.rst, section 3.

After the request falls, the ring side waits two ring cycles before it
starts another access. An acknowledge can rise just before the core side sees
the request fall, and the ring side sees it only two ring edges later, so
without the wait a new access could take the old acknowledge. This relies on
the ring period being longer than four core periods and the two crossings'
delays together. A word that comes during
the wait is answered "not executed".

The acknowledge data register has no reset, so a core reset cannot change
data that the ring side has already synchronized. While an access is in
flight, the core side watches the synchronized request. If the request falls
(a ring reset), the result is dropped and no acknowledge is raised.

7 Reset
=======

7.1 Core reset
--------------

``rst_n`` passes a two-flop synchronizer. A low pulse on ``rst_n`` takes
effect only if it spans a rising edge of ``clk``, and a shorter one may be
ignored. The top's ``clk`` logic is reset while the synchronizer's output is
low and runs from the third rising edge after ``rst_n`` rises. The top passes the synchronized reset to each tile through one
register, and each tile registers it once more, so the tiles run two edges
after the top. After a core reset every entry, FIFO, credit count and
in-flight tag is cleared, and descriptors that were held are lost. The queue
manager treats every descriptor not yet dequeued as dropped.

A cycle in which the synchronized reset is low resets the top's ``clk``
logic. The top holds a ready level low in every such cycle and in the four
cycles after the last of them, and high from the fifth. The tile reset
register holds the synchronized reset of the cycle before, and drives the
tiles' ``rst_n``. ``enq_ready``, ``deq_credit_ready`` and the core-ready level of the
ring follow it, so no port accepts a transfer before the logic behind it is
out of reset. The first transfer in the first cycle in which ``enq_ready`` or
``deq_credit_ready`` is high is taken. While the ready level is low, tags from
the tiles and frames on the tile ring are dropped at the top, because the
tiles run for two cycles after the top enters reset and a tag could otherwise
leave late. Outputs may still change in the first
two cycles after ``rst_n`` falls.

A core reset alone leaves the ring side running. The ring's core-ready level
falls one cycle after the ready level and stays low for at least 24 core
cycles (18.5 ns at 769 ps), so that a running ring side sees every core reset
that takes effect, and ends an access that was open, or that it took while it
still saw the level high, before the core side may start one. The core side
starts an access only while that level is high. Accesses are answered "not
executed" while the core is not ready. An access in flight when the core
reset comes ends no later than the fourth ring cycle after the one in which
``rst_n`` falls: with its executed reply if the ring side has seen its
acknowledge, else "not executed", in the third or fourth ring cycle, even if
it has executed. No read has a side effect, and every ring register but ERRORS
can be written twice without harm, so either outcome is safe. After every core
reset the core side starts an access only once it has seen the synchronized
request low, so a request that a core reset cut off, or one left in the ring
side from power-up before the ring side was reset with its clock running,
never starts one. The ring-visible tile registers return to their reset
values.
A clearing write to ERRORS that got no executed reply may still have executed,
and its repetition can clear an overflow that came after it. Software reads
ERRORS before it repeats such a write.

7.2 Ring reset
--------------

``ring_rst_n`` passes a two-flop synchronizer on ``ring_clk``, and a low pulse
on it takes effect only if it spans a rising edge of ``ring_clk`` (a shorter
one may be ignored). Words at the first two rising edges of ``ring_clk`` after
``ring_rst_n`` falls are still handled, and an access that one of them starts
ends without a reply. The ring side then ignores ``ring_in`` while reset and
takes the first word in the ring cycle that ends with the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises. An
access in flight is ended without a reply: the request falls, the core drops
the result, and a new access starts only once the acknowledge level has
fallen. The core side, the tiles and all traffic are not affected, and every
tile register, ERRORS included, keeps its value. A clearing write to ERRORS
that was in flight may have executed, as in section 7.1. A reply still held in
the late register at the third edge is lost. A word is taken only once the
request has been low for two ring cycles (section 6.5), so after a short reset
that ended an open access the first word is taken up to two ring cycles later
than the third edge.

``ring_clk`` may stop while no access is open, from power-up on, and the core
side does not need it. At power-up the ring side's registers hold any value
until it has been reset with its clock running, and the core launches nothing
from them, so the two resets may come in any order, with ``ring_clk``
running or stopped until after ``rst_n`` rises. At power-up ``rst_n`` must
stay low for at least 24 rising edges of ``clk``. The shift register that
holds the ring's core-ready level low (section 7.1) has no reset, and it is
full only 23 cycles after that level is first known low, at the fourth rising
edge of ``clk`` after ``rst_n`` falls. After a shorter power-up reset the level
can rise sooner than section 7.1 says, and a four-state simulation shows it
unknown. Later core resets need only span a rising edge of ``clk``. The ring port
answers words as specified only after a ring reset that spans a rising edge of
a running ``ring_clk``, so ``ring_rst_n`` must stay low until ``ring_clk`` has
run at power-up. A ring reset while ``ring_clk`` is stopped has no effect.

8 Clocking
==========

``clk`` enters at the southwest corner. The top's tree is a trunk from that
corner to a distribution that reaches the eight tile clock pins with equal
delay. The budgets below are at the slow corner.

===================================  =====================================
Item                                 Budget
===================================  =====================================
Clock port to tile clock pin         330 ps
Tile clock pin to tile registers     250 ps
Total insertion delay                650 ps at most (70 ps spare)
Skew inside a tile                   40 ps
Skew between tile clock pins         30 ps
Skew across the hierarchy            120 ps at most
===================================  =====================================

``ring_clk`` has a small tree of its own at the west edge. All resets are
applied synchronously after their synchronizers, because no ASAP7 scan flop
has an asynchronous reset.

9 Timing Budgets
================

9.1 Block ports
---------------

Port budgets are counted from the mean clock arrival at the registers, with a
``BUFx2_ASAP7_75t_L`` driver and a 10 fF load at every port. The budgets
below are the specification's.

=================================  ======  =====================
Ports                              Clock   Budget
=================================  ======  =====================
``enq_*``                          clk     input 375 ps, output 375 ps
``deq_*``                          clk     input 420 ps, output 420 ps
``ts_now``                         clk     input 330 ps
``ring_in_*``                      ring    input 2.5 ns
``ring_out_*``                     ring    output 2.5 ns
``scan_*``                         scan    40% of the shift period
=================================  ======  =====================

9.2 Tile ports
--------------

A path between the levels is one top flop, repeated wire and one tile flop
within one cycle. Of the period, less 25 ps of setup uncertainty, the top's
share is the flop's clock-to-output (about 60 ps at the slow corner), the
wire from the top register to the tile pin (up to about 250 um) and the skew
between the levels. The tile's share is the wire from its pin to its input
register and that register's setup. The tile is timed with an input and output
delay of 500 ps at both grades, which leaves 500 ps at the top for the
register, its wire and skew, and inside the tile 244 ps at 769 ps or 308 ps
at 833 ps for a path from pin to register, or from register to pin.

9.3 Selection loop
------------------

The loop from the winner register through the S3 exclusion and S4 back to the
winner register spans two stages and two cycles, so no path inside one clock
needs a multicycle or false path. The crossing between ``ring_clk`` and
``clk`` is bounded by ``set_max_delay`` of one core period on the request,
acknowledge, core-ready and request data, with ``set_false_path -hold``.

10 Floorplan
============

The tile is near square with all signal pins and its clock pin on its south
edge, and starts at 64% utilization counted with the scan flops. The block has
the layout below. The south row of tiles is placed R0 and the north row MX, so
that every tile's pins face the nearest long edge.

================  ======================================================  ==============
Region            Contents                                                Planned size
================  ======================================================  ==============
West column       Enqueue inputs, time stamp, ring master, reset, clock   24 um wide
East column       Credit inputs and tag outputs                           16 um wide
South strip       Links and repeaters of tiles 0 to 3, scan ports, ring   16 um high
North strip       Links and repeaters of tiles 4 to 7, ring               16 um high
Channels          Between tile columns and rows, power and clock only     at most 12 um
================  ======================================================  ==============

The outline's width and height are multiples of 50 um and its lower left
corner lies on the bump lattice. The outline and tile size for the chosen
ENTRIES are derived in section 12.

11 Power Grid
=============

Bumps sit on a 50 um checkerboard over the whole outline. Bump (i, j) is
centred at x = 25 + 50i um and y = 25 + 50j um from the block's lower left
corner, VDD where i + j is even and VSS where it is odd, and lands on M9 with a
20 um pad.

=========  ==========================  ============================================================
Level      Layers                      Use
=========  ==========================  ============================================================
Top        M9 vertical, M8 horizontal  Power only, straps under the bump rows and columns
Top        M7 vertical                 Signals, and power straps that drop onto the tiles' M6 pins
Top        M1, M2, M5, M6              Rails and straps of the top's own cells
Tile       M1, M2, M5, M6              Rails, M5 vertical and M6 horizontal straps
=========  ==========================  ============================================================

Static drop is linear in current, so 3% at 1.25 times the peak workload's
power is 2.4% at the measured power. The drops of the two levels add, and the
budget is split as 1.8% for the top (bumps to the tile pins and the top's own
cells) and 0.6% for the tile (its pins to its cells).

The tile's supply pins are short M6 shapes only where the top's M7 straps
cross the tile's M6 straps, and the tile column pitch is a multiple of the M7
strap pitch. The tile's own analysis, fed at these pins, therefore includes the
drop along its M6 straps between M7 crossings, which would otherwise be
counted at neither level.

12 Size
=======

The size was counted at the first synthesis at 128 and 160 entries, at the
slow corner with the LVT and SLVT cells. The counts are below.

============================  ==========  ==========  ===============
Figure                        Tile, 128   Tile, 160   Top's own logic
============================  ==========  ==========  ===============
Cells after synthesis         25,716      31,726      7,702
Flops                         8,051       10,010      2,907
Cell area (um2)               4,310       5,333       1,363
============================  ==========  ==========  ===============

The block holds 8 x 31,726 + 7,702 = 261,510 synthesized cells at 160
entries, and 278,206 placed cells once buffers and repair are added (taps
left out). Both lie below the planned 326,000, and 128 entries lies further
below, so ENTRIES is 160, the top of its range. The top's own logic is far
below its estimate of 22,000 cells, since the links hold little more than
registers.

The tile outline follows from its cell area with the scan flops counted. The
10,010 scan flops take 3,649 um2 against 2,919 um2 as plain flops, which
brings the cell area to 6,062 um2. At 64% utilization that is a core of
9,484 um2, drawn as 96.768 x 99.090 um, with the width a multiple of the
M7 strap pitch of 10.368 um less the channel. The outline is fixed since it
went to the chip top, and a later netlist is placed into it. The netlist
synthesized for 769 ps takes 6,106 um2 with its scan flops and starts at
64.4%. The floorplan stops if the start leaves 64% by more than one point.

The block outline is 450 x 250 um. Across, four tiles and three channels of
6.912 um take 407.8 um, the west column 24.192 um and the east column 18.0 um.
Up, two tiles and one channel take 205.1 um and the south and north strips
22.4 and 22.5 um. Both sides are multiples of 50 um with the lower left corner
on the bump lattice.

13 Test
=======

All flops are scanned. Plain flops are swapped for ASAP7 SDFH scan flops after
the floorplan, and chains are stitched by location after global placement.
Each tile has SCAN_CHAINS chains of at most 1,200 flops. The top has its own
chains for ``clk`` registers and one for ``ring_clk`` registers, so that no
chain crosses a clock domain. The scan ports are declared in the RTL and lie
on the south edge.

A scan hop joins one flop's QN straight to the next flop's SI, so its hold
rests on the clock skew between the two flops. With chains stitched by
location, that skew reached 27 ps at FF between leaves of the tile's tree, and
one hop in three needed a hold buffer (run 010). The tile's chains are
therefore stitched again once its clock tree is built, with the same count,
lengths and ports. Flops are cut into chains by the x position of their leaf,
and each chain visits the flops of one clock gate together, leaf by leaf. Only
the hops between clock gates, about one in twenty, rest on the tree's skew and
may take a delay cell.

Each level has a self-checking testbench that sees the ports alone, because
the sign-off runs it on the netlists too. A second testbench of each level
runs the first and checks, in every tile, the gate enables and the write edge
of section 5.4 inside the RTL, which no port shows. A third testbench of the
block, of its own and at the ports, reads every tile register over the ring
after a core reset and after counted traffic on each link, which the first
reads only after a write. A fourth, also at the ports, sends a word in
every ring cycle, with and without core resets, and checks the ring cycle
of every reply (interface section 3.2). The sign-off counts the second,
third and fourth for coverage and mutants, but not under the release bars,
where the first testbench's score stands alone. A fifth testbench forces
the ring master's registers into power-up states by hierarchical reference
and reads every writable tile register after the resets. The mutant runs
cannot build such a bench, so ``make bench-power-up`` runs it at both
periods.

The block builds its tiles at the default ENTRIES alone, so the benches above
never see a full tile of another size. A sixth testbench, at the tile's
ports, builds the tile at 64, 65, 127, 128 and 160 entries: the ends of the
range of section 1.1, the powers of two at which the slot count needs one
bit more than the slot index, and the sizes next to them. Each tile is filled
to ENTRIES by a sender that keeps the rule of section 5.2, once with send
times ahead and once with descriptors due on arrival, is held full and idle
for longer than the five cycles of section 5.4, and must then return every
tag once, in rising rank. OCCUPANCY must read ENTRIES while the tile is full.
The sign-off's benches may not set a parameter, so ``make bench-sizes`` runs
it.

14 Releases and Engineering Change
==================================

The releases of the block are listed below. Each builds from its own commit.

=======  ==========  ============================================================
Release  Commit      Content
=======  ==========  ============================================================
1.0      b38dc6b     First release, RTL frozen at commit 9619a17
1.1      9f139c4     Layout flow changed at the causes of the hold cells
1.2      c45913a     Register ERRORS as a change on the routed tile of release 1.1
1.3      fc55d0b     ERRORS in the RTL, a new layout from it with the flow of 1.1
2.0      d4a7d63     1.3 GHz grade, one layout signed off at 1.3 and 1.2 GHz
2.1      3cc814b     Ring master's replies and power-up, new layout of the block
=======  ==========  ============================================================

Release 1.2 added the tile register ERRORS (section 4.1) to the frozen layout
of release 1.1 without a new layout. Its RTL, model and bench changes were held
as a patch, which the build applied to a copy of the sources. The patched RTL
was synthesized, the fan-in cones of the two changed registers
(``u_ring_node.credit_overflow`` and ``u_ring_node.ring_out_data[0]``) were
copied into the routed tile, and the block of release 1.1 was taken unchanged
around the changed tiles. The tile gained 51 cells and lost 4, and no other
cell moved.

Release 1.3 applies that patch to the sources unchanged, in commit e915cb2,
which is the block's next base-layer revision. The RTL freeze moves to that
commit, because from it on the RTL holds the function that ships and every
layout starts from it. Both levels are laid out again with the scripts and
settings of release 1.1, but for two additions to the block's post-route
repair: it pads the ``clk`` inputs 10 ps past the hold margin, and it drives
every output whose last cell stands more than 20 um from its pin from a
buffer beside the pin, since the block's timing views count no wire there.
The outline, pins, pin order, tile arrangement, power
grid and scan ports stay as release 1.1 handed them to the chip top, and the
tile's netlist differs from that of release 1.1 by the ERRORS logic alone.

Release 2.0 keeps the RTL, benches and model of release 1.3 and lays both
levels out again for 769 ps (section 15). The flow changes in two places:
the tile is placed into its handed-off outline instead of one sized from
the netlist, and routed wires are extracted as the sign-off extracts them.
The outline, pins, pin order, tile arrangement, power grid and scan ports
stay as release 1.3 has them.

Release 2.1 changes the ring master alone (sections 6.5, 7.1 and 7.2): the
outcome of an access takes the reply register at once, and no access is
started from the ring side's power-up state or while the ring's core-ready
level is low. The tile's RTL, netlist, layout and views are those of release
2.0. The block is synthesized and laid out again with the flow of release
2.0, in the same outline, pins, pin order, tile arrangement, power grid and
scan ports, and its own scan chains grow by the 49 new flops.

The stage that changed the routed tile in release 1.2 is kept for a later
change. It takes the change's patch of ``rtl/``, ``model/`` and ``tb/`` and a
list of the registers whose next-state function it adds or changes, copies
their cones into the routed tile with every other cell locked, puts a new flop
into a shortest scan chain on a leaf of its own clock, checks hold at the
touched ends, routes the touched nets again and keeps the power grid. Such a
change needs a sign-off configuration of its own, with the locked limits, a
frozen comparison with the routed layout and bounds on the change, as release
1.2 had.

15 Speed Grades
===============

The block has two speed grades that share one layout. The layout is built
and repaired for 769 ps, and the same routed tile and block are signed off
under each grade's configuration, so that a part that meets 1.3 GHz is also
signed off at 1.2 GHz. The function, RTL, benches, outline, pins, pin order,
tile arrangement, power grid and scan structure are those of release 1.3.
The targets of the two grades are listed below.

===================================  ==================  ==================
Target                               1.2 GHz grade       1.3 GHz grade
===================================  ==================  ==================
Configurations                       ``sched_tile``,     ``sched_tile_1300``,
                                     ``egress_sched``    ``egress_sched_1300``
``clk`` period in ``func``           833 ps              769 ps
Throughput per port and per tile     600 Mpps            650 Mpps
Transfer every two cycles            600.24 Mpps         650.20 Mpps
Dequeue latency                      11 cycles at most   11 cycles at most
Port budgets of ``clk`` ports        375, 420, 330 ps    375, 420, 330 ps
Crossing and shift-mode bounds       833 ps              769 ps
``ring_clk``, shift clocks           5 ns, 10 ns         5 ns, 10 ns
Uncertainty, setup and hold          25 ps, 8 ps         25 ps, 8 ps
OCV derate                           5%                  5%
Clock insertion, skew                650 ps, 120 ps      650 ps, 120 ps
SLVT share                           28% at most         28% at most
Static IR drop, tile and top         0.6%, 1.8%          0.6%, 1.8%
===================================  ==================  ==================

The benches run with ``+period_ns`` at the grade's period, so that the
throughput, the latency and the workload's activity for power and IR drop
are those of the grade. One transfer every two cycles gives 650.20 Mpps at
769 ps, which leaves 0.20 Mpps above the goal, so the sustained runs must
keep their rate without a single bubble, as at 1.2 GHz.

The port budgets of the ``clk`` ports stay in picoseconds. The channel wires
and the launch and capture registers of the queue manager and of egress do
not become faster with this block, so the whole 64 ps of the shorter cycle
is found inside it. The ring crossing bounds and the shift-mode bound on the
functional crossing paths are one core period and follow it. The core
period is set once, as ``CORE_PERIOD`` in the build and in each mode of a
sign-off configuration, and every constraint file reads it.

The budget of one register-to-register stage at the slow corner is derived
below. The clock-to-output and setup figures are those of ``SDFHx1`` on the
worst tile path.

===================================  ==========  ==========
Item                                 833 ps      769 ps
===================================  ==========  ==========
Setup uncertainty                    25 ps       25 ps
Clock-to-output of the launch flop   88 ps       88 ps
Setup of the capture flop            17 ps       17 ps
Left for logic and wire              703 ps      639 ps
OCV on that logic at 5%              33 ps       30 ps
Left at nominal delay                670 ps      609 ps
===================================  ==========  ==========

The clock budgets of section 8 stay. At 769 ps an insertion of 500 ps is
65% of the cycle, so the 5% derate on the parts of the launch and capture
trees that are not shared costs up to about 25 ps on a path between distant
registers. Between the levels the top keeps 500 ps for its register, wire
and skew, and the tile 244 ps after the setup uncertainty (section 9.2).

