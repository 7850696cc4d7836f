============================
003 Placed Timing Closure
============================

Run 002 left the top 472.5 ps short. This run holds the top's port registers
at their pins and adds timing repair after global placement, at both levels.
The RTL is that of commit 9619a17, with ENTRIES at 160. Timing is at the slow
corner with ideal clocks, 25 ps uncertainty and 5% derates.

1 Changes
=========

- The first register behind each input and the last before each output are
  found by their connection to a port, placed in the row nearest their pin,
  and fixed before global placement (531 registers, each within 2.3 um of its
  pin).
- West and east column regions hold the ring master, both reset
  synchronizers, the ready count and the enqueue FIFOs with their due tests.
  The ring registers between tiles 3 and 7 go to the east column.
- The scan nets of the north-row tiles cross the array on M7 behind one
  repeater each.
- Setup repair runs after global placement, then a second design repair. The
  LVT scan flops may be resized.

2 Results
=========

The figures before and after are below.

==========================  ===============  ===============
Figure                      Before (002)     After
==========================  ===============  ===============
Tile WNS                    +7.9 ps          +27.3 ps
Tile TNS                    0                0
Top WNS                     -472.5 ps        +12.0 ps
Top TNS                     -10,330.6 ps     0
Tile placed cells           33,296           33,222
Top placed cells            11,905           12,430
Tile SLVT share             1.2%             1.16%
Top SLVT share              5.1%             5.07%
==========================  ===============  ===============

Placed cells leave out taps (1,273 in the tile, 4,718 at the top). The
whole block holds 8 x 33,222 + 12,430 = 278,206 placed cells, below the
planned 326,000 with ENTRIES at the top of its range.

The top's worst paths run from the time stamp corner register to the due
tests of the enqueue links (+12 to +25 ps). About 500 ps of each is the
16-bit due compare, mapped as a chain of eight OA332 cells, and 150 ps is the
fan-out of the time stamp to 56 loads along the west column.

3 Selection loop (R9)
=====================

The paths of the selection loop in the placed tile are below, taken from
``reports/selection_loop.rpt`` of the tile's timing stage.

=================================================  ===========
Path                                               Slack
=================================================  ===========
Winner register to S3 register                     +101.1 ps
S3 register to winner register                     +68.9 ps
Winner register to S1 register (leaf mask)         +71.9 ps
=================================================  ===========

The loop fits its two stages at the slow corner with ideal clocks. Clock
skew and routed parasitics are not yet counted.

4 Not run
=========

Clock tree, routing, hold repair and extracted parasitics were not run. The
early sign-off check passed on the placed tile. Both placed netlists were
proved equal to the RTL.
