=====================================
017 Extraction of the Routed Wires
=====================================

The router's timer read the tile's setup 9.1 ps below the sign-off in
release 1.3 and 9.9 ps below on the first layout at 769 ps (run 016). Its
post-route repair works on those figures, and the tile's views and the flat
timing script took the router's SPEF. This run finds the cause and removes
the part of it that lies in the extraction (commit 5979d47).

1 Cause
=======

On the routed tile of run 016, the router's SPEF and the sign-off's SS SPEF
hold the same 35,495 nets. Their totals differ:

=================================  ====================  ====================
Extraction                         Capacitance           Resistance
=================================  ====================  ====================
Router's own                       1.1254 x sign-off's   0.430 x sign-off's
OpenROAD, same rules               1.0000 x              0.430 x
OpenROAD, platform via resistance  1.0000 x              1.0000 x
=================================  ====================  ====================

The rules file and the layout are the same in each, so the capacitance
difference lies in the router's extractor. The resistance difference lies
in the cuts: the technology LEF gives them none, and the sign-off sets the
platform's via resistances (17.2 ohm for V1 to V3, down to 6.3 ohm for V8
and V9) before it extracts. OpenROAD with those values set gives a SPEF
equal to the sign-off's in every net's capacitance and resistance.

Routed levels are now extracted by OpenROAD from a DEF of the level, with
the via resistances of the platform's RC file set first. The post-route
repair, the timing views of both levels, the flat timing script and the
hand-off SPEF take it.

2 What Remains
==============

With equal parasitics the router's timer still reads the tile's worst path
5.6 ps below the sign-off (+16.6 against +22.2 ps). Timed on the same
database, SPEF and SDC, one arc makes 4.6 ps of it:

.. code-block:: text

   router    20.15  0.08  365.37 v _35707_/A1 (OA331x1_ASAP7_75t_L)
             0.66  19.71  48.64  414.01 v _35707_/Y (OA331x1_ASAP7_75t_L)
   OpenROAD  20.13  0.08  365.00 v _35707_/A1 (OA331x1_ASAP7_75t_L)
             0.66  19.49  44.05  409.05 v _35707_/Y (OA331x1_ASAP7_75t_L)

The input pin, input slew and load are equal. The cell's inputs A1 and B1
lie on one net (``_13729_``), and the router's timer times inputs of one
gate that share a net as switching together, which the sign-off's timer
does not (tools/README.rst, section 5, first traced in run 009). The rest
of the path differs by 0.5 ps. This part of the difference stays, since it
errs on the safe side. The flat timing script, which runs in the router's
timer, reads such paths a few ps below the sign-off for the same reason.
The same cell type cost release 1.3's worst path 4.8 ps (48.9 against
44.1 ps).

3 Before and After
==================

The layout was built three times from the same synthesis. The figures are
in ps, setup at SS and hold at FF, at 769 ps.

=====================================  =============  =============  =============
Figure                                 Router's SPEF  OpenROAD, no   OpenROAD, via
                                       (run 016)      via R          R (5979d47)
=====================================  =============  =============  =============
Tile setup, sign-off                   +22.2          +22.2          +22.2
Tile setup, router after repair        +12.3          +18.7          +16.6
Tile hold, sign-off                    +10.5          +10.5          +10.5
Block setup, sign-off                  +21.3          +35.3          +16.9
Block setup, router after repair       +15.4          +40.2          +9.0
Block hold, sign-off                   +6.7           +6.6           +7.9
Flat setup                             +12.3          +18.7          +9.0
Flat hold                              +1.6           +7.3           +7.3
Tile placed cells, hold cells          35,387, 747    35,354, 714    35,398, 758
Block placed cells, hold cells         18,436, 1,223  18,295, 1,119  18,746, 1,261
=====================================  =============  =============  =============

The tile's placement, tree and routing do not depend on the extraction, so
its sign-off figures stay. Without via resistance the block's trunk and
the tile's views were too fast, and the block's repair and timing read
+35.3 ps where the real figure is lower. With the sign-off's parasitics the
block's tree to the tile clock pins reads 8 ps longer (288.8 against
280.5 ps mean), its repair sees the tile as signed off, and the block's
worst path, ``u_ts_fanout.ts_corner[2]`` to ``g_link[7].u_enq_link.tile_enq_due``,
stands at +16.9 ps (launch 535.4, capture 464.4, CRPR 12.2 ps). The flat
script reads it at +9.0 ps, 7.9 ps below, for the reason of section 2. Flat
hold at FF rose from +1.6 to +7.3 ps, since the router's SPEF had read the
block's input wires too slow at FF.

Every figure at 769 ps is met on this layout at both levels and flat, so
no clock structure, SLVT, sizing or RTL change followed. The tile's
capture-before-launch loss (38.8 ps less 8.5 ps of CRPR) and the block's
loss to its parted trees (71.0 ps less 12.2 ps) stay as the causes of the
worst paths, and are the first fixes if the margin is needed.

Under the 1.2 GHz configurations the same layout reads +86.2 ps at the
tile and +80.9 ps at the block, hold +10.5 and +7.9 ps, and flat +71.8 and
+7.3 ps at 833 ps.
