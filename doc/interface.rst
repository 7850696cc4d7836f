===========================
Egress Scheduler Interface
===========================

1 Block Ports
=============

The ports of ``egress_sched`` are listed below. Link ``i`` of a bus takes the
bits given, and every ``clk`` input and output is registered at the edge of
the block.

======================  =====  ======  ==========  ====================================================
Port                    Dir    Width   Clock       Function
======================  =====  ======  ==========  ====================================================
``clk``                 in     1                   Core clock, 769 or 833 ps (10 ns in ``shift``)
``rst_n``               in     1       async       Core reset, active low
``ring_clk``            in     1                   Ring clock, 5 ns (10 ns in ``shift``)
``ring_rst_n``          in     1       async       Ring reset, active low
``ts_now``              in     16      clk         Time stamp
``enq_valid``           in     8       clk         Descriptor valid, one bit a link
``enq_data``            in     352     clk         Bits 44i+43 to 44i: rank [43:28], send time [27:12], tag [11:0]
``enq_ready``           out    8       clk         Link can take a descriptor
``deq_valid``           out    8       clk         Tag valid, one cycle a tag
``deq_tag``             out    96      clk         Bits 12i+11 to 12i
``deq_credit``          in     8       clk         One credit a cycle, as a one-cycle pulse
``deq_credit_ready``    out    8       clk         Link counts credits
``ring_in_valid``       in     1       ring_clk    Request word valid
``ring_in_data``        in     32      ring_clk    Request word
``ring_out_valid``      out    1       ring_clk    Reply word valid
``ring_out_data``       out    32      ring_clk    Reply word
``scan_en``             in     1                   Scan shift enable, also the clock gates' test enable
``scan_in``             in     SCAN    scan        Chain inputs
``scan_out``            out    SCAN    scan        Chain outputs
======================  =====  ======  ==========  ====================================================

SCAN is eight times the tile's SCAN_CHAINS plus the top's own chains.

1.1 Enqueue link
----------------

A descriptor is taken in every cycle in which ``enq_valid[i]`` and
``enq_ready[i]`` are high together. ``enq_ready[i]`` is a register output. It
is low while the core is in reset and until four cycles after the core logic
runs, and otherwise low only while the link's FIFO is nearly full. A
descriptor that is taken is never dropped, except by a core reset. Its due
test starts in the cycle after it is taken (specification section 3.1).

1.2 Dequeue link
----------------

``deq_valid[i]`` is high for one cycle with ``deq_tag[i]`` for each extracted
descriptor and is never high in two consecutive cycles. A tag leaves only
against a credit. ``deq_credit[i]`` is taken only while
``deq_credit_ready[i]`` is high. When ``deq_credit_ready[i]`` rises, the tile
holds no credit, and egress grants its free space again. Egress holds at most
63 credits of one link outstanding.

2 Tile Ports
============

The ports of ``sched_tile`` are listed below. Every input is registered at
the tile's edge and every output is a register, which is zero in the cycle
after a reset cycle (``scan_out`` aside).

=====================  =====  ============  ======================================================
Port                   Dir    Width         Function
=====================  =====  ============  ======================================================
``clk``                in     1             Core clock
``rst_n``              in     1             Synchronous reset, active low, registered at the edge
``ts_now``             in     16            Time stamp
``enq_valid``          in     1             Descriptor valid
``enq_data``           in     44            Rank [43:28], send time [27:12], tag [11:0]
``enq_due``            in     1             The descriptor has passed the due test on its way
``enq_ready``          out    1             At least four slots free (specification section 5.2)
``deq_valid``          out    1             Tag valid
``deq_tag``            out    12            Tag
``deq_credit``         in     1             One credit
``ring_in_valid``      in     1             Ring frame valid
``ring_in_data``       in     32            Ring frame
``ring_out_valid``     out    1             Ring frame valid
``ring_out_data``      out    32            Ring frame
``scan_en``            in     1             Scan shift enable
``scan_in``            in     SCAN_CHAINS   Chain inputs
``scan_out``           out    SCAN_CHAINS   Chain outputs
=====================  =====  ============  ======================================================

A descriptor may be presented in cycle ``t+2`` only if ``enq_ready`` was high
in cycle ``t``, and at most one in each cycle. A cycle in which the registered
``rst_n`` is low resets the tile, and inputs in such a cycle are ignored.

3 Ring Words
============

3.1 Request
-----------

A request word on ``ring_in_data`` has the fields below.

=======  ===========  ===============================================
Bits     Field        Meaning
=======  ===========  ===============================================
31       write        1 write, 0 read
30:28    tile         Tile index, 0 to 7
27:24    address      Register address in the tile
23:16    reserved     Ignored
15:0     data         Write data; ignored for a read
=======  ===========  ===============================================

3.2 Reply
---------

Every request word is answered by exactly one reply word on
``ring_out_data``, with the fields below.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
31       write        As requested
30:28    tile         As requested
27:24    address      As requested
23:22    status       01 executed, 10 not executed (repeat the access)
21:16    zero
15:0     data         Executed read: the register's value. Otherwise the request's data
=======  ===========  ======================================================

The ring port takes one word in each ring cycle and sends at most one reply
word in each. A word that starts an access gets no reply in the ring cycle
after it. Its reply, executed, leaves in the eighth ring cycle after the word,
whatever words come in between, unless a core reset ends the access first
(specification section 7.1). The one exception is the first access after a
ring reset that ended an access the core had already launched: the core
starts it only once the ended access's frame is back from the tile ring,
and at 833 ps its reply can then leave one ring cycle later. Every other word is answered "not executed": when
the core is not ready, while an access is open, and in the ring cycle of an
access's reply and the one after it, while the handshake ends. At most one
access is open at a time, so replies of executed accesses come in request
order. With a word in every ring cycle and the core ready, an access starts
in every tenth ring cycle.

A "not executed" reply leaves in the ring cycle after its word, unless that
cycle already carries the reply of an access or the late reply of the word
before. It then leaves one ring cycle later. With a word in every ring cycle,
the replies of the word in the cycle before an access's reply and of each word
after it are therefore one ring cycle late, until a ring cycle brings no word
or a word that starts an access. No reply is more than one ring cycle late,
and none is lost but at a ring reset (specification section 7.2). A requester
that repeats each word answered "not executed", even one that sends a word in
every ring cycle, sees each access executed once the core is ready, as long as
it does not send new accesses without end. Which of several waiting accesses
is taken depends only on the ring cycle in which its word comes, so a
requester that needs a bound on the wait of each access sends one access at a
time. The ring cycles above hold for a ``ring_clk`` of 5 ns and a ``clk`` of
769 or 833 ps, while the request and acknowledge crossings together take less
than 0.8 ns, against 0.29 ns in the layout at the slow corner.

3.3 Tile ring frame
-------------------

Inside the block, the ring master sends each access round the tile ring as one
frame of the format below.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
31       write        As requested
30:28    hops         Tiles still to pass before the target
27:24    address      As requested
23:22    status       00 pending, 01 executed
21:16    zero
15:0     data         Write data, or the read value once executed
=======  ===========  ======================================================

The master sets the hop count to the target's place in the ring order 0, 1, 2,
3, 7, 6, 5, 4 (tile 7 has hop count 4, tile 4 has 7).

4 Tile Registers
================

Each tile has the registers below, 16 bits wide. Unlisted addresses read as
zero and ignore writes.

=======  ==============  ======  ==============================================================
Address  Name            Access  Function
=======  ==============  ======  ==============================================================
0x0      OCCUPANCY       RO      Number of valid slots
0x1      CREDITS         RO      Credit count
0x2      ENQ_COUNT       RW      Descriptors written into slots, wraps at 2^16; a write loads it
0x3      DEQ_COUNT       RW      Tags extracted, wraps at 2^16; a write loads it
0x4      SCRATCH         RW      No function
0x5      ENTRIES         RO      The tile's ENTRIES
0x6      ERRORS          RW1C    Bit 0 CREDIT_OVERFLOW: a credit was dropped at a count of 63.
                                 A write with bit 0 at 1 clears it. Bits 15:1 read zero
=======  ==============  ======  ==============================================================

Every register resets to zero on the core reset, ENTRIES aside. A ring reset
alone changes no tile register. A write to ENQ_COUNT or DEQ_COUNT in a cycle in
which the count would also step loads the written value, and that step is
lost.

ERRORS is held from release 1.2 on, where it came as a change on the routed
tile, and is in the RTL from release 1.3 on. In release 1.1 address 0x6 is
unlisted. A
credit in the tile's credit input register in a cycle in which the count is 63
and no tag is extracted is an overflow: the credit is dropped and
CREDIT_OVERFLOW is set from the next cycle. It stays set until a ring write to
ERRORS with bit 0 at 1 executes in a cycle without an overflow. A write with
bit 0 at 0 leaves it.

5 Requests That Meet
====================

The outcome of requests that can meet on one slot, register or link is listed
below.

===========================================  ===========================================================
Case                                         Outcome
===========================================  ===========================================================
Insert and extract in one cycle              Both act. The insert takes the lowest free slot, which is
                                             never the extracted one, since that is still valid.
Insert into a slot freed one cycle before    Allowed. The slot reads as free in the cycle after its
                                             extraction and no exclusion names it after that.
Equal ranks                                  The lower slot index wins. The order among equal ranks is
                                             free of arrival order, and a high slot can wait without bound.
Credit and extraction in one cycle           The extraction is decided on the count before the credit.
                                             The count is unchanged.
Winner without a credit                      Dropped. The next selection decides again.
Send time equal to now                       Due, since (now - send) mod 2^16 = 0.
Send time now - 2^15                         Not due until the stamp reaches it again (the test is
                                             on the sign of a 16-bit difference).
Descriptor waiting longer than 2^15 ticks    Stays due once due (sticky due bit from the west edge).
Ring access to a tile in reset               Not executed: the core-ready level is low while the tiles
                                             are in reset, and every such access gets status 10.
Ring access while one is in flight           The new access gets status 10. The one in flight completes.
Ring write and counter step on one register  The write wins.
Credit at a count of 63, no extraction       The credit is dropped and the count stays 63.
                                             CREDIT_OVERFLOW reads 1 from the next cycle.
Credit at a count of 63 with an extraction   The count stays 63. This is no overflow, and
                                             CREDIT_OVERFLOW is unchanged.
Overflow and clearing write in one cycle     CREDIT_OVERFLOW stays set, so that no overflow is lost.
Read of ERRORS in the cycle of an overflow   The reply holds the value before the overflow.
                                             CREDIT_OVERFLOW reads 1 from the next cycle.
Core reset alone                             ERRORS is cleared with every other tile register.
Ring reset alone                             ERRORS keeps its value. The tiles are not reset.
Clearing write that a reset ends             The access gets no executed reply, but the write may have
                                             executed before the reset. A repeated write can then clear
                                             an overflow that came later, so ERRORS is read first.
Access in the first cycle after ``rst_n``    The first cycle with ``enq_ready`` or ``deq_credit_ready``
                                             high takes its transfer. Ring accesses are executed from
                                             the ring cycle in which the core-ready level is seen high,
                                             and a read of ERRORS then returns zero.
Access in first cycle after ``ring_rst_n``   A word in the ring cycle that ends with the third rising
                                             edge of ``ring_clk`` after the reset rises is taken, or up
                                             to two ring cycles later if the reset ended an open access.
                                             A read of ERRORS then returns the value that it held
                                             before the reset, unless a clearing write was in flight
                                             at the reset (specification section 7.2).
===========================================  ===========================================================
