==============================
005 Clock Trees and Routing
==============================

This run takes both levels from detailed placement through the clock trees,
global and detailed routing, fill and GDS. The RTL is that of commit 9619a17
with ENTRIES at 160, and the flow that of commit 703be19. The whole layout of
both levels was rebuilt from a clean build folder at four threads in 11 min
40 s, and gave the same figures as a first build at eight threads.

1 Changes
=========

- Tile: a tree from the south clock pin built by the tree builder, setup and
  hold repair on placement parasitics, repair on global routes, detailed
  routing, a second hold repair on extracted wires with the changed nets
  routed again, fill and a GDS streamed with the kit's cell layouts. Timing
  views are written from the routed tile, one corner a session, from an SDC
  without driving cells.
- Block: a trunk of 20 BUFx12f buffers from the southwest corner up the west
  column, split into a south and a north branch and an H of two levels to one
  leaf under each tile clock pin. Each leaf also drives the block's own
  registers that lie nearest that pin. The tree builder builds the trees
  below the leaves and a tree for ``ring_clk``, timed against the routed
  tile's views, so the block's registers are balanced to the tile registers.
- Hold is repaired to 6 ps beyond the 8 ps uncertainty at both levels,
  because flat timing reads hold inside a tile a few ps worse than the tile
  alone.
- Every bare input gets a port buffer, and repeaters and port buffers get
  names without brackets, which kept their nets out of the SPEF in a trial.
- The block's reset inputs got an input delay, which left the first stage
  of each reset synchronizer unconstrained before (commit 8fe096f).

2 Results
=========

The figures at each stage are below. Slack is in ps at the slow corner for
setup and at the fast corner for hold, with propagated clocks from the tree
on. Global route figures use global route parasitics, detailed route
figures extracted ones.

===============================  =============  =============
Figure                           Tile           Block
===============================  =============  =============
Setup WNS after the tree         +30.1          +20.1
Hold WNS after the tree          +6.0           +7.4
Setup WNS at global route        +22.4          +32.4
Hold WNS at global route         +6.8           +7.6
Global route overflow            none           none
Setup WNS, routed                +25.4          +31.8
Hold WNS, routed (fast)          +8.8           +11.0
Hold WNS, routed (slow)          +24.1          +30.4
TNS, setup and hold              0              0
Router violations                0              0
Placed cells                     37,456         21,630
Of them hold buffers             3,605          4,278
Of them clock tree cells         864            244
Cell area                        6,655.3 um2    2,804.0 um2
Utilization with taps (tiles)    70.6%          71.8%
SLVT share of cells              1.41%          9.94%
===============================  =============  =============

The block holds 8 x 37,456 + 21,630 = 321,278 placed cells, taps and fill
left out, against the planned 326,000.

3 Clocks
========

Clock arrivals at the slow corner on extracted wires are below. Arrival is
the midpoint of the early and late value, so the derates are not counted as
skew.

=====================================  ====================  ============
Item                                   Arrival               Spread
=====================================  ====================  ============
Tile registers, from the tile pin      202.4 to 220.4 ps     18.1 ps
Tile clock pins, from ``clk``          276.2 to 284.1 ps     7.9 ps
Block registers, from ``clk``          487.6 to 509.8 ps     22.2 ps
=====================================  ====================  ============

The tile's registers are reached 276.2 + 202.4 = 478.6 ps to 284.1 + 220.4 =
504.5 ps after ``clk``, so the block's own registers (mean 494.0 ps) sit
inside that range. The flat figure across the hierarchy comes from the
flat timing script (run 006).

4 Run Times
===========

The stage times at eight threads are below.

==============  ======  ======
Stage           Tile    Block
==============  ======  ======
Clock tree      23 s    57 s
Global route    16 s    47 s
Detailed route  23 s    74 s
GDS             7 s     81 s
==============  ======  ======

5 Hold Buffers
==============

Hold repair adds many buffers at both levels. Their loads were counted in
the routed DEFs.

- Tile: 3,286 of the 3,396 loads outside the buffer chains are scan inputs.
  The chains join neighbouring flops with no logic between them, so their
  hold depends on the tree's local skew alone, and the same paths bind in
  shift mode.
- Block: 516 loads are link registers at the west and east edges, behind
  chains of 6.4 buffers on average, and the 16 time stamp corner registers
  behind chains of 9. These take port inputs, whose minimum delay is 0 ps
  from the mean clock arrival. The likely cause is the 5% early and late
  derates on about 500 ps of clock latency, by which the capture clock at
  an edge register reads tens of ps later than the launch reference. The
  paths were not traced one by one.

No change was made for either.

6 Not Run
=========

No sign-off run is part of this record.
