=======================================
020 Tile Sizes Bench
=======================================

A bench of the tile alone at five values of ENTRIES was added and run, on
its own and against a copy of the RTL with the tile's slot count one bit
short. No RTL, constraint or layout input changed, so the sign-off results
and figures of release 2.1 (run 019) stand, and no sign-off was run.

1 Why
=====

The block instantiates its tiles with no parameter override, so every bench
of the sign-off builds the tile at its default of 160 entries, and the
sign-off's benches may not set a parameter. A tile of another size in the
range of 64 to 160 was never filled. With the slot count of ``sched_tile``
declared one bit short,

.. code-block:: text

   localparam int COUNT_BITS = $clog2(ENTRIES - 1);

in place of ``$clog2(ENTRIES + 1)``, every test in CI passed. At 160 entries
both give 8 bits, so the change is the same design there and no output of
the block or of a 160-entry tile can show it. At 64 and 128 entries the
count of a full tile wraps to zero at the tile's level: OCCUPANCY reads 0,
and the activity that keeps the selection tree's clocks running
(specification section 5.4) ends five cycles after the last descriptor, so a
tile that has been full and idle never selects again and returns no tag.

2 Bench
=======

``tests/bench/sched_tile_sizes_tb.sv`` (commit 9b87fb8) builds the tile at
64, 65, 127, 128 and 160 entries, one instance each, side by side. Each runs
two rounds: descriptors with send times ahead, released by the time stamp,
and descriptors due on arrival, released by credits. The sender keeps the
enqueue rule of specification section 5.2 and sends whenever it allows, so
each tile takes exactly ENTRIES. Each round checks ``enq_ready``, OCCUPANCY
while full and after the drain, every tag once and in rising rank, and the
counts and ERRORS over the ring. ``make bench-sizes`` runs it at 833 ps; CI
and the own checks of ``make signoff`` include it.

3 Results
=========

Both targets were run from a clean clone of commit 9b87fb8.

``make bench-sizes`` passed; the simulation ended at 904 ns (about 1,086
cycles) and the whole target took 2.3 s:

.. code-block:: text

   size 64: 0 misses
   size 65: 0 misses
   size 127: 0 misses
   size 128: 0 misses
   size 160: 0 misses
   BENCH PASS
   tile sizes bench: pass

``make bench-sizes-bad`` applies ``tests/cases/tile_sizes_bad/count_bits.patch``
(the one-bit-short count above) to a copy of the RTL and passes only when the
bench fails with the misses at 64 and 128 entries and none at 160. It
passed; the misses, first lines:

.. code-block:: text

   size 64: MISS round A full: OCCUPANCY reads 0, expected 64
   size 65: MISS round A full: OCCUPANCY reads 1, expected 65
   size 128: MISS round A full: OCCUPANCY reads 0, expected 128
   size 64: MISS round A: a tile holding 64 entries returned 0 of 64 tags
   size 128: MISS round A: a tile holding 128 entries returned 0 of 128 tags
   size 64: MISS round B: a tile holding 64 entries returned 0 of 64 tags

At 127 and 160 entries the short count has the right width, and the bench
passed there, as it must.

4 Not Covered
=============

- The bench runs in the two-state simulator without delays, at one period.
- The sign-off's coverage and mutant checks do not count it, since it sets a
  parameter; its runs are not part of their figures.
- Sizes other than the five above are not built. The slot count's width
  changes only at powers of two, which the list brackets within the range.
