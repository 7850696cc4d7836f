=====================
Design Review Results
=====================

1 Scope
=======

The plan of the egress scheduler was reviewed against its requirements before
design work, and again later from the plan and requirements alone. The change
of the tile's scan chain order behind its clock tree, and the delay cells
that hold repair takes since release 1.1, were reviewed in the same way
against the requirements (R18 to R21), and so were the register ERRORS of
release 1.2 and the plan that brings it onto the routed tile (R22 to R26).
Weaknesses of the benches, of the change stage and of the block's timing
views that came to light in release 1.2 or on the new layout, and were fixed
in release 1.3, are rows R27 to R30. The plan of the 1.3 GHz speed grade
was reviewed against the requirements in the same way (R31 to R34), and two
faults that its first layouts showed are rows R35 and R36. A weakness of
the block bench that the release run's mutants showed is row R37. Two faults
of the ring master at its ring port and at power-up, and a weakness of the
flat timing script, are rows R38 to R40. Their fixes were reviewed against
the requirements in the same way, from the specification and the interface
alone, and that review's findings are rows R41 to R43. Each finding
below gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Test names are runs of the
tile bench (``tb/sched_tile_tb.sv``) or of the block bench
(``tb/egress_sched_tb.sv``), given by their ``+test`` plusarg. Run names refer
to records in runs/.

2 Findings
==========

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The idle clock gate stops the tree with one extracted entry's winner
       still in the winner register, so a new descriptor in the same slot is
       extracted before its send time.
     - serious
     - Activity holds the stage gates on for five cycles after the last
       valid slot or insert. The winner register's fresh mark, the credit
       count and the dequeue output register are on the free clock.
     - Tile and block ``idle_gaps``, with the assertion that ``deq_valid``
       is never high in two consecutive cycles.
   * - R2
     - One permission signal cannot carry credits across the transport
       registers: lost as a pulse into an empty tile, or multiplied as a
       level.
     - serious
     - Each credit is forwarded as a pulse and counted in the tile. A winner
       is extracted only while the count is above zero.
     - Tile and block ``credit_empty``.
   * - R3
     - An output FIFO of eight tags per link would never hold more than one
       tag once credits are spent in the tile.
     - minor
     - Each dequeue link ends in a register. The specification (section 4.2)
       gives the reason.
     - Block ``workload`` and ``latency``; the tile bench's assertion on
       consecutive ``deq_valid``.
   * - R4
     - Credits in consecutive cycles give latencies of 10, 11 and 12 cycles.
     - minor
     - The latency limit is defined for a single credit at least two cycles
       after the one before, with an eligible entry waiting (specification
       section 4.3).
     - Block ``latency`` (``FIGURE deq_latency_max``, both phases, and the
       check that the n-th of a burst leaves two cycles after the one
       before).
   * - R5
     - Equal ranks at full rate serve only the lowest slots, and higher
       slots wait without bound.
     - minor
     - Stated as the tie rule and a known limitation (specification section
       3.2). Arrival order must be encoded in the rank.
     - Tile and block ``equal_ranks`` (``FIGURE equal_rank_wait_max``).
   * - R6
     - A ring read is in flight when ``ring_rst_n`` pulses, and the next
       request takes the stale acknowledge. After a core reset alone,
       synchronized acknowledge data is reset asynchronously.
     - serious
     - The core side drops an access whose request falls. A new access
       starts only after the acknowledge has fallen. The acknowledge data
       register has no reset.
     - Block ``ring_reset``.
   * - R7
     - The tiles leave reset two cycles after the top's link logic, so a
       transfer in the first cycles after reset reaches a tile in reset.
     - minor
     - A ready level holds ``enq_ready``, ``deq_credit_ready`` and the
       ring's core-ready level low for four cycles after the top runs
       (specification section 7.1).
     - Block ``core_reset`` (tiles 0, 3 and 7); tile ``reset``.
   * - R8
     - With a 452 x 232 um outline the north row of bump pads overhangs the
       outline by 3 um.
     - minor
     - The outline's width and height are multiples of 50 um and its lower
       left corner lies on the bump lattice.
     - The floorplan check in CI compares every bump pad with the outline.
   * - R9
     - The loop of the comparator tree does not fit one stage per cycle at
       the slow corner.
     - serious
     - The eligible flag is registered per entry. S1 and S2 give best and
       runner-up of groups of four and eight, S3 is the exclusion and two
       levels, S4 the rest.
     - Trial placement of the tile at the slow corner, paths from the winner
       register to S3 and back reported in run 003. The routed tile meets
       setup at the slow corner in its whole sign-off run (run 006), and the
       flat timing of the block has its worst setup path inside the tree.
   * - R10
     - Scan flops swapped in after the outline is fixed raise the starting
       utilization from 64% to 72%.
     - serious
     - Areas, the tile outline and utilization are counted with the scan
       flops in.
     - Tile cell area before and after the swap in run 002; the CI
       floorplan check on the placed tile. The routed tile ends at 70.6%
       with taps, clock tree and hold buffers (run 005).
   * - R11
     - The size estimate at 128 entries is 15% short of the plan, so the
       floorplan was drawn for the wrong ENTRIES.
     - minor
     - ENTRIES is set from the first synthesis, and the floorplan and outline
       follow from it.
     - Cell counts at 128 entries and at the chosen value in run 001, and
       the placed cells of the routed levels in run 005.
   * - R12
     - Netlist runs of the block bench would hold eight tile netlists, about
       three times what one level can hold on the sign-off machine.
     - minor
     - The tile has its own bench, and its workload run gives the tile's
       power.
     - The whole sign-off run of the tile at full size, with the machine's
       peak memory in use during it, in run 006.
   * - R13
     - ``deq_credit`` is a bare pulse. Credits sent just after a core reset
       are dropped, and credits held across a core reset leave egress and
       the tile out of step, so the port hangs or overflows.
     - serious
     - New output ``deq_credit_ready`` per link, low from reset until the
       tiles count credits. The count starts at zero, and egress grants its
       free space again at each rise.
     - Block ``core_reset`` and ``credit_edges``.
   * - R14
     - A descriptor that waits in the enqueue link's FIFO longer than 2^15
       ticks turns from due to not due before it reaches a tile.
     - serious
     - The sticky due test is applied from the cycle after the descriptor is
       taken at the west edge, in every register that holds it, and the due
       bit is loaded into the entry's eligible flag.
     - Block ``long_wait``; tile ``time_wrap`` (``enq_due`` on a descriptor
       that the tile's own test calls not due).
   * - R15
     - A credit that arrives in a winner's second cycle extracts it there,
       and the next selection returns the same winner, so its tag is sent
       twice.
     - serious
     - A winner is extracted only in its first cycle in the winner register.
       Without a credit there it is dropped and the next selection decides.
     - Tile ``late_credit``.
   * - R16
     - The ring port has no ready, so a write during a core reset, or a
       second access while one is in flight, is accepted with nowhere to go.
     - serious
     - A core-ready level crosses into ``ring_clk``. While it is low, or an
       access is in flight, a new access is answered "not executed" to be
       repeated. Every word gets exactly one reply.
     - Block ``ring`` and ``core_reset``.
   * - R17
     - The tile's supply pins are whole M6 straps, so the drop along M6
       between the top's M7 crossings is counted at neither level.
     - serious
     - The tile's supply pins are short M6 shapes where the M7 straps cross,
       and the tile column pitch is a multiple of the M7 strap pitch.
     - The tile's own static IR analysis in its whole sign-off run, fed at
       those pins (run 006).
   * - R18
     - Stitched again by clock gate, a chain visits a select stage's gate,
       whose flops span the tile's height, as one part, so the next part
       starts again at the south edge. A first trial had 199 hops over
       20 um, the longest 79.6 um, and 22% more scan wire.
     - minor
     - A gate's part that spans more than 20 um is cut into bands of 20 um,
       and the leaves of a part are visited nearest first. The scan wire is
       back to that of the location order, and most hops over 20 um join
       two leaves of one clock gate.
     - The tile's clock tree stage log (hops over 20 um, longest hop),
       run 010.
   * - R19
     - The delay cells were freed for every repair, so slew and port repair
       placed 488 of them in the tile as port buffers, repeaters and the
       scan enable's root.
     - minor
     - Hold repair alone may take the delay cells. The hold cells of a
       routed level are counted together with the delay cells that hold
       repair sized in place.
     - Post-route repair log of each level (hold cells), run 010.
   * - R20
     - CI traced the chains only in the placed tile, which no longer holds
       their final order, and equivalence holds ``scan_en`` low, so a flop
       dropped or doubled by the second stitch would pass CI.
     - minor
     - CI traces and shifts every chain of both routed netlists.
     - ``make ci-scan``; ``make scan-shift-bad``.
   * - R21
     - The specification stated that chains are stitched by location after
       global placement, which no longer holds in the tile.
     - minor
     - Section 13 of the specification states the second stitch and its
       reason.
     - Run 010.
   * - R22
     - The block of release 1.2 keeps the routed block of release 1.1 as
       it is, and its frozen comparison started from that same DEF. The
       sign-off command refuses to compare a layout with itself, and a
       check that cannot run fails, so the block could never pass.
     - major
     - The block's comparison starts from the routed DEF of release 1.1.
       The changed level's DEF is its copy behind one comment line that
       names its origin, so that the command compares every cell, net,
       routing layer and via layer. A start from the router's database was
       tried first, and the command's own timer could not read it (schema
       revision 0.139 against its 0.129).
     - Frozen check of the changed block's sign-off, run 012.
   * - R23
     - The specification allowed every ring register to be written twice
       without harm. A clearing write to ERRORS that executes before a ring
       or core reset ends its access gets no executed reply. If a credit
       then overflows and the write is repeated, the later overflow is
       cleared unseen.
     - major
     - Sections 7.1 and 7.2 of the specification and section 5 of the
       interface name ERRORS as the one register whose repeated write can
       change it, and software reads it before repeating such a write.
     - ``errors_reset_write`` (each reset during a clearing write) and
       ``errors_resets``, block bench.
   * - R24
     - A read of ERRORS in the cycle of an overflow was left open by the
       interface, though the two requests meet on one register.
     - minor
     - The interface gives the outcome: the reply holds the value before
       the overflow, and the flag reads 1 from the next cycle.
     - ``errors_read``, tile bench.
   * - R25
     - A target of flat hold within 5 ps of release 1.1 would pass a flat
       hold of -0.2 ps, since release 1.1 has +4.8 ps.
     - minor
     - Flat hold must be at least 0 and no more than 5 ps below release
       1.1 in both modes.
     - Flat timing script on the changed levels, run 012.
   * - R26
     - The plan estimated the change's CI time from a full router run and
       left out the patched benches, which are the costly part.
     - minor
     - CI runs the patched benches (lock, design and bench) and the
       change on the tile that CI routed, and its time was measured before
       landing.
     - CI run recorded in run 012. From release 1.3 on the benches are the
       sources' own and CI runs no change.
   * - R27
     - ``errors_reset_write`` started a core reset up to four trips less
       eight cycles after a clearing write, mixing ring and core cycles, and
       expected a not-executed reply at every delay. At 0.769 ns, and at
       0.833 ns behind ``errors_extract`` or ``errors_resets``, the write
       completed before the reset 27 cycles on, an outcome that the
       interface allows, and the run failed.
     - minor
     - The sweep runs in core cycles past the write's reply at any clock
       ratio, accepts either outcome and checks the reply and ERRORS against
       the one that happened. The corrected test was seen failing on a probe
       design whose ring master answers an ended access as executed.
     - ``errors_reset_write``, block bench, at 0.833 and 0.769 ns and behind
       every other test, run 014.
   * - R28
     - Four tile mutants and two block mutants that only change when a tree
       stage loads, or on which clock edge an entry is written, survived
       every bench, since no port shows them and the benches may not look
       inside the design.
     - minor
     - Section 5.4 of the specification states every gate enable, the idle
       condition and the rising write edge. A white-box testbench of each
       level runs the port bench and checks them in every tile.
     - ``sched_tile_clock_tb`` and ``egress_sched_clock_tb``, mutants of
       run 014.
   * - R29
     - The change stage traced scan hops through buffers and delay cells
       only. On the new layout of release 1.3 a hop passes an inverter pair
       left by timing repair, and a change stopped there.
     - minor
     - The stage walks back through inverters as the scan hop trace does.
     - Probe change of the SCRATCH register on the new tile, run 014.
   * - R30
     - The block's timing views count no wire between the last cell and an
       output pin. On the new layout, timing repair left the last buffer of
       six scan outputs 27 to 35 um from its pin, and the Liberty check
       failed on eight arcs of ``scan_out[66]`` and ``scan_out[74]``, the
       views up to 9.2 ps early at SS against the routed block.
     - minor
     - The block's post-route repair puts a buffer beside the pin of every
       output whose driver stands more than 20 um from it. The largest
       difference of the scan outputs fell to 1.9 ps.
     - ``make liberty-check``, runs 014 and 015.
   * - R31
     - The locked benches default to 0.833 ns. Run without a period, the
       sustained runs of the 1.3 GHz configurations report 600.24 Mpps
       against the 650 Mpps goal, and power and IR drop come from activity
       7.7% slower than the grade's.
     - serious
     - The 1.3 GHz configurations name designs whose clock is 0.769 ns, so
       every bench run gets ``+period_ns=0.769``, and the white-box benches
       name it too. One transfer every two cycles is then 650.20 Mpps, and a
       single bubble in the window fails the goal.
     - ``bench_port_mpps_min`` and ``bench_tile_mpps_min`` of 650.2 and the
       power run at 769 ps in the grade's sign-off, runs 016 and 018.
   * - R32
     - The plan quoted the SLVT shares of release 1.2 (1.42%, 11.31%) as
       those of release 1.3 (1.12%, 10.32%), which misstated the headroom to
       28%.
     - minor
     - Plan corrected: about 9,400 tile and 3,300 block cells of headroom.
     - ``make slvt`` in the release run, run 018.
   * - R33
     - Once the tile closes at 769 ps it stands far above its 1.2 GHz record
       of +44.0 ps, beyond the 2% of the period that the record check
       allows, so the 1.2 GHz configurations fail that check on the new
       layout.
     - minor
     - The 769 ps build replaces release 1.3 as the 1.2 GHz part, with new
       views, and both grades are recorded from it.
     - ``--record`` at all four configurations on the layout of run 017,
       then the release run's record check at all four, and the file
       renewed with ``--record`` from the release build, run 018.
   * - R34
     - An RTL change that cuts the block's worst path (time stamp corner
       register to an enqueue link's due register) into two cycles makes a
       descriptor whose send time equals the current stamp eligible a cycle
       later than the locked model, and the locked bench fails.
     - minor
     - An RTL change for the grade must be a retiming that leaves every
       cycle at the ports and registers unchanged, with a review row. None
       was needed, since the first layout at 769 ps met timing at both
       levels and flat.
     - The locked benches at 0.769 ns on the unchanged RTL, runs 016 and
       018.
   * - R35
     - The router's own extraction gave 12.5% more wire capacitance and 43%
       of the resistance of the sign-off's on the same routed tile, since it
       has its own capacitance model and the technology LEF gives the cuts no
       resistance. Its timer read the tile's setup 9.1 ps below the sign-off
       in release 1.3 and 9.9 ps below on the first layout at 769 ps, and its
       repair worked on those figures.
     - minor
     - Routed levels are extracted by OpenROAD from a DEF, with the
       platform's via resistances set in the technology first. Its SPEF
       equals the sign-off's in capacitance and resistance on the same
       layout. The views, flat timing and the hand-off SPEF take it too.
     - Run 017.
   * - R36
     - The tile's floorplan sized the core from the synthesized area at 64%.
       Synthesis at 769 ps gave 36 um2 more, and the tile grew by three rows
       to 99.900 um, which broke the outline that the chip top holds.
     - serious
     - The floorplan takes the outline handed off at RTL freeze and stops if
       the start utilization leaves 64% by more than one point (64.4%).
     - ``make release-compare`` and the floorplan check, runs 016 and 018.
   * - R37
     - No directed test of the block bench reads a tile's ENQ_COUNT or
       DEQ_COUNT before a ring write has loaded it. A tile whose DEQ_COUNT
       resets to 16 instead of 0 (block mutant 98) passes every run at
       769 ps, where no random ring read meets it, and software would read
       a wrong count of extracted tags.
     - minor
     - A port-level bench of its own (``tests/bench/egress_sched_counts_tb.sv``)
       reads every register of all eight tiles after a core reset, and the
       counts after a different number of descriptors and credits on each
       link. It runs under both block configurations.
     - Mutants of ``egress_sched_1300`` without the release bars, 20 of 20
       control mutants caught, and the bench on a copy whose count resets
       to 16 (24 failures), run 018.
   * - R38
     - A requester sends a word in every ring cycle while an access is open.
       Every word is refused in the next ring cycle, and the executed reply,
       which waited for a ring cycle without a refusal, never leaves. The
       request stays high, so every later word is refused too and the
       register port hangs. The not-executed reply of an access that a core
       reset ended waited in the same way.
     - serious
     - The outcome of the open access takes the reply register in the ring
       cycle after it is known. A word refused in that cycle, and each word
       refused right after a late one, waits one ring cycle in a late
       register. No reply is more than one ring cycle late, and the executed
       reply leaves in the eighth ring cycle after its word (interface,
       section 3.2).
     - Block ring bench (``tests/bench/egress_sched_ring_tb.sv``), runs
       ``stream``, ``stream_one`` and ``stream_reset``, which fail on the
       design before the fix, run 019.
   * - R39
     - At power-up the ring side holds a request and a write of BEEF to
       SCRATCH of tile 0 until it is reset with its clock running. The core's
       ready level rises first and the core launches the write. With
       ``ring_clk`` stopped through the core reset, about one power-up state
       in sixteen writes a tile register that nobody wrote.
     - serious
     - After every core reset the core starts an access only once it has
       seen the synchronized request low. The ring's core-ready level stays
       low for at least 24 core cycles after every core reset, so that an
       access that a short reset cut off still ends "not executed" (R41).
       ``ring_clk`` may stop while no access is open (specification,
       sections 7.1 and 7.2).
     - Block power-up bench (``tests/bench/egress_sched_power_up_tb.sv``,
       ``make bench-power-up``), runs ``power_up_a`` and ``power_up_b``,
       which fail on the design before the fix, and the locked bench's
       first access after a core reset, run 019.
   * - R40
     - The flat timing script counted unconstrained endpoints but passed
       whatever the count, so a constraint that matches nothing only once
       the levels are joined would be signed off.
     - minor
     - An unconstrained endpoint at any corner and mode fails the verdict.
     - ``make flat-timing-bad``, whose third case leaves ``ring_out_valid``
       without its output delay, run 019.
   * - R41
     - A core reset of one cycle comes while the ring side still sees the
       core-ready level high, and it takes a word. With the level held low
       for 14 core cycles and the core starting on its own ready level, the
       core launches that access, the ring side then ends it "not executed",
       and the next access waits for the dropped frame, so its reply leaves
       up to two ring cycles after the stated eighth. After a ring reset
       that ended a launched access, the next access can wait in the same
       way.
     - serious
     - The core starts an access only while the ring's core-ready level is
       high, and that level stays low for at least 24 core cycles (18.5 ns
       at 769 ps), longer than the ring side takes to end such an access and
       the core to see its request fall. A reset of 20 cycles or more keeps
       the timing of the first access. The ring-reset case stays, and the
       interface states it: at 833 ps the first access after such a reset
       can get its reply one ring cycle late.
     - Block ring bench ``stream_reset``, the locked bench's
       ``errors_first_access`` at both periods, run 019.
   * - R42
     - The ring's core-ready level and ``deq_credit_ready`` rise at one
       ``clk`` edge. Where that edge comes within the crossing's delay and
       setup time (about 0.13 ns of 5 ns) before a ring edge, the ring side
       sees the level one ring edge later, and the word at the third ring
       edge after ``deq_credit_ready`` rises is refused. Simulation without
       delays never shows it.
     - minor
     - None in this release. The first access after a core reset is given in
       the interface from the ring cycle in which the core-ready level is
       seen high. Letting the level lead by a cycle would change the first
       access that the locked bench checks.
     - Not covered; listed as open.
   * - R43
     - Statements of the documents that were wrong or missing: the
       ring-cycle counts rest on the crossing delays, which one core period
       each would break at 833 ps; an access in flight at a core reset whose
       acknowledge is already being synchronized ends before the third ring
       cycle; a requester that interleaves two streams of accesses can see
       one stream starve; a read of ERRORS after a ring reset returns the
       cleared value if a clearing write was in flight; after a short ring
       reset that ended an open access the first word is taken up to two
       ring cycles after the third edge; a ring reset with ``ring_clk``
       stopped has no effect.
     - minor
     - The interface and the specification state each case: the crossing
       delays that the counts need (0.8 ns together, 0.29 ns in the layout),
       "no later than the fourth ring cycle", the fairness limit, the ERRORS
       exception, the quiet time after a ring reset, and that ``ring_rst_n``
       must stay low until ``ring_clk`` has run at power-up.
     - Documents alone; the crossing delays in run 019.
