==========================
002 Trial Placement
==========================

Both levels were taken through floorplan, power grid, scan flop swap, global
placement, chain stitching and detailed placement at 160 entries, from the
RTL of commit 9619a17 with the layout stages as first written (committed
later). Timing is at the slow corner with ideal clocks.

1 Tile
======

The scan swap replaced all 10,010 flops and added 729.7 um2 of flop area
(2,919.0 to 3,648.7 um2). The outline was sized after the swap, so the
start utilization of 63.92% counts the scan flops, which answers R10.

====================  ==================
Figure                Value
====================  ==================
Cell area with scan   6,062.4 um2
Core area             9,484.2 um2
Outline               96.768 x 99.090 um
Scan chains           9, of 1,112 to 1,113 flops
Placed WNS            +7.9 ps
====================  ==================

The worst path runs from the time stamp input register through its buffer
tree to an entry's eligible flag. The due test is mapped as a ripple chain of
OA332 cells, about 450 ps, after 195 ps of buffering to 160 entries.

2 Top
=====

The outline is 450 x 250 um with tiles at a column pitch of 103.680 um and
channels of 6.912 um. Placed WNS was -472.5 ps. The report's paths show three
causes:

- ``g_link[4].u_deq_link.deq_tag[7]`` was placed beside its tile, about
  400 um from its east edge port (44 fF, 557 ps slew). Port registers were
  not held at their edges.
- ``scan_in[75]`` was timed against ``clk`` into the first flop of the
  ``ring_clk`` chain (-404 ps). The constraints now time that chain's ports
  against ``ring_clk``.
- The synchronized core reset drives every ``clk`` register of the top
  (-283 ps), and the placement stage ran no timing repair.

Port registers are now placed in their columns, and timing repair runs after
global placement (run 003).
