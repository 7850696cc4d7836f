=====================================
010 Hold Cells of the Scan and Ports
=====================================

Release 1.0 held 3,605 hold buffers in each tile and 4,100 in the block,
32,940 of its 320,874 placed cells. This run traced them to their causes on
the routed release 1.0 build, changed the flow at those causes and judged
each change at global route and on the routed levels. The RTL, the bench and
the constraints are unchanged. The whole sign-off run of the result is
run 011.

1 Tile Scan Hops
================

Every hop of the tile's nine chains was timed at FF on the routed 1.0 tile,
with the sign-off's own parasitics (``make scan-hop-trace``, with
``HOP_TRACE_SPEF`` at the sign-off's ``FF.spef``). The hops are counted
below by where their two flops hang in the clock tree. "Without" is the slack
with the cells on the hop taken out and their wire kept.

===========================  ======  =============  ================  ===============
Hops                         Count   With cells     Without, median   Without, < 6 ps
===========================  ======  =============  ================  ===============
Under one leaf net           3,111   0              +19.3 ps          0
Under one clock gate         591     39             +16.1 ps          18
Across clock gates           6,299   3,241          +9.1 ps           1,730
===========================  ======  =============  ================  ===============

The chains were stitched by location at global placement, before the tree
existed, so 63% of the hops joined flops under different clock gates. An
entry's 44 data flops hang under its own gate and are spread over up to
40 um, and their neighbours belong to other entries. On such a hop the capture
clock reached its pin up to 26.7 ps after the launch clock, reconvergence
credit included, against 25 to 55 ps of clock-to-output. A hop under one leaf
met hold by at least 12.1 ps with no cell.

Thirteen hops are given below, in ps, the sign-off's worst hold path first.
Launch and capture clock are the early and late arrivals at the two clock
pins, CRPR the reconvergence credit, QN the clock-to-output and "Cells" the
hold buffers and repair inverters on the hop, with their delay.

==============================  ==============================  ======  ======  =======  ====  ====  =======  =====  =====  =====  =======
Launch flop                     Capture flop                    Kind    Launch  Capture  CRPR  QN    SI hold  Cells  Delay  Slack  Without
==============================  ==============================  ======  ======  =======  ====  ====  =======  =====  =====  =====  =======
e[136].tag[2]                   e[137].tag[8]                   across  111.0   131.4    12.9  29.2  5.8      0      0.1    8.1    7.9
e[149].valid                    e[146].valid                    leaf    110.5   130.6    19.6  37.4  5.5      0      0.6    24.0   23.4
e[89].send[6]                   e[89].send[0]                   leaf    115.6   135.2    19.2  30.7  6.0      0      0.1    16.4   16.3
s.g_quad[21].best_rank[2]       s.g_quad[21].best_rank[8]       gate    111.7   127.4    13.2  35.3  6.6      0      0.3    18.5   18.2
s.g_quad[38].best_rank[14]      s.g_quad[38].best_rank[12]      gate    114.9   133.1    14.5  29.8  6.6      0      0.1    11.5   11.4
s.g_octet[13].best_rank[14]     e[111].send[15]                 across  118.6   135.9    5.4   37.5  6.0      1      14.9   26.5   11.6
e[62].tag[0]                    e[63].tag[0]                    across  118.9   136.7    5.4   29.2  5.7      1      11.8   14.8   3.1
e[97].tag[1]                    e[100].tag[8]                   across  114.1   135.8    12.9  28.8  6.5      1      11.9   17.5   5.5
e[37].send[6]                   e[35].send[6]                   across  116.3   136.7    9.7   30.9  6.4      1      12.7   18.5   5.8
e[97].send[14]                  e[67].send[0]                   across  113.1   137.1    5.4   29.8  6.6      1      16.4   12.8   -3.5
e[152].rank[1]                  e[153].rank[8]                  across  112.4   130.8    12.1  29.5  5.4      0      0.1    9.7    9.7
e[65].rank[8]                   e[64].rank[9]                   across  115.9   136.4    13.0  35.6  5.7      0      0.1    14.6   14.5
e[140].rank[14]                 e[138].rank[1]                  across  111.4   141.4    5.4   28.7  4.3      2      21.5   13.3   -8.2
==============================  ==============================  ======  ======  =======  ====  ====  =======  =====  =====  =====  =======

``e[N]`` stands for ``g_entry[N].u_entry`` and ``s.`` for ``u_select.``.

Only 258 hops missed hold without their cells at sign-off, and 1,748 missed
the flow's 6 ps margin, yet 3,280 carried cells. The repair behind the tree
timed the hops on estimated wires and found 1,593 ends below the margin, the
worst at -24.9 ps, where the sign-off finds -8.2 ps at worst without the
cells. It put in 2,506 buffers there. The repairs on global routes and after
routing added 1,081 more, nearly all on ends that already met the margin,
which the router pads against coupling and variation.

2 Block Ports
=============

The hold paths from the block's enqueue, credit and time stamp inputs were
traced one by one at FF on the routed 1.0 block, with the sign-off's
parasitics (``make port-hold-trace``). The input delay counts from the
reference pin's early clock arrival, and the capture register's late arrival
is checked against it with no credit for common path pessimism, in the
sign-off as in the flow. The two derates take 43 ps of the 328 ps of
latency at FF. With 8 ps of uncertainty, about 6 ps of hold time and 14 ps of
port buffer, each path needs about 49 ps of delay to meet the 6 ps margin,
five BUFx2. The traced paths are given below, in ps. "Shared" is the credit
that the common clock path would earn between two registers.

=============  ======  =======  ======  ====  ======  ======  =========  =======  =====  ==========
Port           Ref     Capture  Offset  CRPR  Shared  Port    Hold       SI or D  Slack  Unbuffered
               early   late                           buffer  cells, ps  hold
=============  ======  =======  ======  ====  ======  ======  =========  =======  =====  ==========
enq_data[0]    306.0   348.5    -0.9    0     7.1     14.2    7, 72.8    6.3      30.2   -42.5
enq_data[44]   306.0   349.7    +0.3    0     7.1     14.1    7, 71.2    6.5      27.1   -44.1
enq_data[115]  306.0   348.1    -1.1    0     7.1     14.2    7, 67.3    6.7      24.7   -42.6
enq_data[176]  306.0   353.0    +3.5    0     35.7    14.2    9, 103.2   6.3      56.1   -47.1
enq_data[264]  306.0   351.6    +2.0    0     37.8    14.1    10, 100.2  6.0      54.7   -45.4
enq_data[335]  306.0   352.2    +2.5    0     37.8    14.2    9, 99.2    6.2      53.1   -46.1
enq_valid[4]   306.0   353.0    +3.5    0     35.7    15.0    7, 90.7    6.3      56.8   -33.9
deq_credit[0]  306.0   345.2    -3.5    0     7.1     14.4    5, 69.2    5.2      40.4   -28.8
deq_credit[7]  306.0   343.8    -4.7    0     17.8    14.4    7, 88.3    4.8      61.5   -26.8
ts_now[0]      306.0   347.4    -1.8    0     7.1     14.0    7, 67.5    6.3      25.8   -41.7
ts_now[15]     306.0   347.2    -2.0    0     7.1     14.2    5, 69.3    4.2      30.2   -39.2
=============  ======  =======  ======  ====  ======  ======  =========  =======  =====  ==========

The five buffers are the answer to the budget. The port registers sit within
5.7 ps of the mean, against the sign-off's bound of 41.65 ps, so their place
in the tree adds nothing. The buffers beyond five came from the repair. With
both corners in one session it sized each chain for the slow corner's miss
(-55.6 ps on ``enq_data[0]`` after the tree) by the fast corner's buffer
delays, and put in seven, which left +27.9 ps at FF and +76.8 ps at SS. The
repair on global routes then padded ends that already met the margin, with
1,293 buffers for 28 ends below it.

3 Changes
=========

- Tile chains. Behind the tile's clock tree the chains are stitched again,
  with the same count, lengths and ports (``restitch_chains_by_clock`` in
  ``flow/common.tcl``). Flops go to chains by the x position of their leaf,
  and a chain visits the flops of one clock gate together, leaf by leaf, the
  nearest leaf next. A gate whose flops span more than 20 um is cut into
  bands of 20 um. The specification's section 13 states this.
- Delay cells. Hold repair at both levels may take the kit's LVT delay cells
  ``HB1xp67`` to ``HB4xp67``, which the platform bars with every cell of
  fractional drive. Their pins are drawn as a BUFx2's. No other repair may
  take them.
- Block hold repair. It runs in a stage of its own behind the tree
  (``flow/top/hold.tcl``) with the fast corner alone.
- Padding. The repair on global routes pads no end that meets the margin at
  either level, and the block's post-route repair pads none either. The
  tile's post-route repair still pads, as in release 1.0, because flat
  timing reads hold inside a tile a few ps worse than the tile alone.
- The margin stays 6 ps past the 8 ps uncertainty at every repair.

4 Steps
=======

Each step below was built from the clock tree stage to the routed level at
four threads. Hold cells are the instances that hold repair added and the
delay cells that it sized in place. Slack is the flow's own, after the
post-route stage.

====================================================  ===========  ============  ============
Step                                                  Hold cells   Setup SS      Hold FF
====================================================  ===========  ============  ============
Tile, release 1.0                                     3,605        +25.4 ps      +8.8 ps
Tile, chains by clock tree, delay cells in any        526          +24.2 ps      +11.1 ps
repair
Tile, delay cells for hold alone, gates in bands      744          +24.9 ps      +12.1 ps
Tile, no padding on global routes                     702          +24.5 ps      +12.2 ps
Block, release 1.0                                    4,100        +54.4 ps      +10.4 ps
Block, delay cells                                    2,166        +31.7 ps      +11.3 ps
Block, fast-corner hold stage, no padding on global   1,925        +36.0 ps      +11.1 ps
routes, output buffers
Block, no padding after routing                       1,153        +36.0 ps      +7.8 ps
====================================================  ===========  ============  ============

Global routing overflowed nowhere in any step, and the router left no
violation. The tile's hops across leaves fell from 6,889 to 642 and those
between clock gates from 6,298 to 486. The scan wire, summed from flop to
flop, stayed at 19.9 mm (19.8 mm by location), with 108 hops over 20 um,
most of them between two leaves of one entry's gate, and the longest
65.7 um.

The flow reads the block's setup 18 ps lower than in release 1.0. The
sign-off reads it higher, +63.6 ps against +52.0 ps, on the block with
padding after routing. Without that padding the sign-off's slack, clock and
electrical checks read setup +63.1 ps at SS, hold +6.5 ps at FF and +25.2 ps
at SS, and the tile's read setup +40.0 ps and hold +12.1 ps.

5 Liberty Check
===============

The Liberty check of release 1.0 failed on six setup arcs of
``deq_credit``, up to 4.0 ps above the routed block's own figure. The views
time each input's setup with every output at its largest load (92.16 fF) and
its hold with the outputs unloaded, and the check times the routed block at
the SDC's 10 fF. In links 1, 3 and 7 the buffer that drove
``deq_credit_ready`` also drove the AND gate that takes ``deq_credit``. At
SS its net's slew was 574.6 ps at 92.16 fF against 70.2 ps at 10 fF, which
slowed the gate and the hold buffers behind it by up to 4 ps. Timed with the
ports at 92.16 fF, the routed block matched the views within 0.05 ps. Each
output of the block whose net feeds cells inside now gets a buffer of its
own beside its pin (16 outputs), and the check passes with the credit arcs
within 0.01 ps.

6 Not Run
=========

No whole sign-off run is part of this record. The tile's scan hops after the
change were traced on the flow's own parasitics only.
