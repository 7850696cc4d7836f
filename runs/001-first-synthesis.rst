=======================================
001 First Synthesis and Choice of Size
=======================================

The tile was synthesized at 128 and at 160 entries, and the top with the tile
as a black box, at the slow corner with the LVT and SLVT cells and the
functional constraints. The RTL is that of commit e978862, at 128 entries by
the synthesis override ``ENTRIES=128``. The table below gives the counts.

=========================  ===============  ===============  =================
Figure                     Tile, 128        Tile, 160        Top's own logic
=========================  ===============  ===============  =================
Cells                      25,716           31,726           7,702
Flops                      8,051            10,010           2,907
Clock gates                132              164              0
Cell area (um2)            4,310            5,333            1,363
SLVT share                 2.36%            2.77%            0.22%
Slack, layout estimate     +5 ps            +2 ps            +3 ps
=========================  ===============  ===============  =================

The whole block is 8 x 25,716 + 7,702 = 213,430 cells at 128 entries and
8 x 31,726 + 7,702 = 261,510 at 160. Both lie below the planned 326,000, so
160, the top of the accepted range, comes nearest, and ENTRIES is set to 160.
The top's own logic is far below its estimate of 22,000 cells, because its
links hold little more than registers. No function was added to reach a size.

The slack that synthesis reports with ideal clocks and unbuffered nets is
-372 ps at 160 entries, because it times the nets of 160 loads (time stamp,
extraction slot, clear) without buffers. The layout estimate buffers them, as
placement does (run 002).

The flop count at 160 entries equals the plan's 46 flops an entry plus the
tree, so the register structure matches the plan. Scan flops are counted in
run 002.
