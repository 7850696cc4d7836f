==============================
004 Benches and Mutants
==============================

The sign-off command's lock, design, bench and mutant checks were run at both
levels on the RTL of commit 9619a17 with the benches as committed with this
record. The figures below come from its reports.

1 Benches
=========

The results of the bench check are below. Simulation time is the Verilator
run time of all runs together.

=============  =====  ==================================  ==========
Level          Runs   Figures                             Simulation
=============  =====  ==================================  ==========
sched_tile     12     tile_mpps_min 600.24,               1.4 s
                      equal_rank_wait_max 2489
egress_sched   12     port_mpps_min 600.24,               10.9 s
                      deq_latency_max 8,
                      equal_rank_wait_max 176
=============  =====  ==================================  ==========

The throughput is one descriptor every two cycles on every enqueue and
dequeue link, which at the bench clock of 0.833 ns is 600.24 Mpps against the
specification's 600. The dequeue latency is 8 cycles against a limit of 11.
An earlier run of the block bench failed ``core_reset``: three links did not
take a descriptor and a credit in the first cycle after the reset. The cause
lay in the bench's prediction of that cycle, and it passes since.

2 Mutants
=========

Both levels passed the mutant bars (26 of 30 over all modules, 14 of 20 in
control logic) on the benches of commit c099e41. The check took 567 s at the
tile and 793 s at the top, on four cores. A later run in CI at the top drew
one more runner-up survivor and failed with 25 of 30. The block bench then
got a group sweep (commit ae68d7f), after which the top catches 28 of 30 and
20 of 20 in control logic. The survivors are below, with what follows for
each.

==============  ===============================================  ==========================================
Level, number   Mutant                                           Outcome
==============  ===============================================  ==========================================
tile 3          Bit 6 of the due constant in slot 37             Survives; a test that holds every slot at the due boundary is open
tile 8          Runner-up of quad 24 never present              Survives in the tile bench; the block's group sweep catches this class
tile 20         Rank bit 7 of slot 53 in a quad compare          Survives; single-bit rank walks per group are open
tile 92         Activity stuck high                              Stage registers load more often; no port shows it
tile 98         Even stages load in both phases                  As above
tile 105        Odd stages load outside reset too                As above
tile 109        Odd stages load while idle                       As above
top 10          One entry gate clocked on the inverted clock     Same data written half a cycle early; no port shows it
top 13          Even stages load in both phases (tile 4)         As tile 98
top 20, 22, 27  Runner-up of a quad (tiles 2 and 4)              Caught by the group sweep
==============  ===============================================  ==========================================

The enable survivors change only when tree stage registers load. Every
extra load takes a value that no later stage reads before it is loaded again
in its own phase, so these mutants cost power and change no output. The
inverted entry gate writes the same data, which the input register holds all
cycle, at the falling edge of the write cycle, and nothing reads a slot's data
while it is free.

3 Later
=======

The tile survivors 3, 8 and 20 are caught since commit 61cfd38: a
fill of every slot at the due boundary and a sweep of rank offsets in every
group of four. The tile then catches 30 of 30 drawn mutants and 16 of 20 in
control logic, the four enable survivors above remaining (run 006).
