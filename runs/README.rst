====
Runs
====

1 Run Table
===========

Each run that decided something is listed below, with its record. Slack is
in ps at the slow corner, with ideal clocks before the clock tree, and the
sign-off command's own figure for its whole runs. Overflow
and DRC counts are given once a run reaches global and detailed routing. Area
is the cell area of the level's own standard cells, scan flops included from
placement on.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001-first-synthesis.rst>`__
     - tile, 128 entries
     - e978862 (ENTRIES=128)
     - synthesis
     - +5 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 4,310
   * - `001 <001-first-synthesis.rst>`__
     - tile, 160 entries
     - e978862
     - synthesis
     - +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 5,333
   * - `002 <002-trial-placement.rst>`__
     - tile
     - 9619a17
     - detailed placement
     - +7.9
     - 0
     - not run
     - not run
     - not run
     - 6,062 (start)
   * - `002 <002-trial-placement.rst>`__
     - top
     - 9619a17
     - detailed placement
     - -472.5
     - see record
     - not run
     - not run
     - not run
     - see record
   * - `003 <003-placement-closure.rst>`__
     - tile
     - 9619a17
     - detailed placement
     - +27.3
     - 0
     - not run
     - not run
     - not run
     - 6,062 (start)
   * - `003 <003-placement-closure.rst>`__
     - top
     - 9619a17
     - detailed placement
     - +12.0
     - 0
     - not run
     - not run
     - not run
     - see record
   * - `005 <005-first-routing.rst>`__
     - tile
     - fb890e7
     - GDS and views
     - +25.4
     - 0
     - +8.8 (fast)
     - none
     - 0
     - 6,655.3
   * - `005 <005-first-routing.rst>`__
     - top
     - fb890e7
     - GDS and views
     - +31.8
     - 0
     - +11.0 (fast)
     - none
     - 0
     - 2,804.0
   * - `006 <006-tile-signoff.rst>`__
     - tile
     - fb890e7
     - whole sign-off, PASS
     - +43.0
     - 0
     - +8.0 (fast)
     - none
     - 0
     - 6,655.3
   * - `007 <007-block-signoff.rst>`__
     - top
     - 652c7ac
     - whole sign-off, FAIL (structure, crossings, electrical)
     - +55.3
     - 0
     - +10.6 (fast)
     - none
     - 0
     - 2,804.0
   * - `007 <007-block-signoff.rst>`__
     - top
     - afece06
     - whole sign-off, PASS
     - +54.2
     - 0
     - +11.1 (fast)
     - none
     - 0
     - 2,783.2
   * - `008 <008-post-route-repair.rst>`__
     - tile, no hold repair before routing
     - 9eaa102
     - post-route repair
     - +24.3
     - 0
     - -21.2 to +5.9 (fast)
     - none
     - 0
     - see record
   * - `009 <009-design-signoff.rst>`__
     - tile
     - d202f4c
     - whole sign-off, release bars, PASS
     - +43.0
     - 0
     - +8.0 (fast)
     - none
     - 0
     - 6,655.3
   * - `009 <009-design-signoff.rst>`__
     - tile
     - b38dc6b
     - whole sign-off, release bars, PASS
     - +43.0
     - 0
     - +8.0 (fast)
     - none
     - 0
     - 6,655.3
   * - `009 <009-design-signoff.rst>`__
     - top
     - b38dc6b
     - whole sign-off, release bars, PASS
     - +52.0
     - 0
     - +10.4 (fast)
     - none
     - 0
     - 2,773.9
   * - `010 <010-hold-recovery.rst>`__
     - tile
     - 3db23ed to 66c1543
     - post-route repair, slack and clock checks
     - +40.0
     - 0
     - +12.1 (fast)
     - none
     - 0
     - 6,397.0
   * - `010 <010-hold-recovery.rst>`__
     - top
     - 3db23ed to 66c1543
     - post-route repair, slack and clock checks
     - +63.1
     - 0
     - +6.5 (fast)
     - none
     - 0
     - 2,520.3
   * - `011 <011-release-signoff.rst>`__
     - tile
     - 9f139c4
     - whole sign-off, release bars, PASS
     - +40.0
     - 0
     - +12.1 (fast)
     - none
     - 0
     - 6,397.0
   * - `011 <011-release-signoff.rst>`__
     - top
     - 9f139c4
     - whole sign-off, release bars, PASS
     - +63.1
     - 0
     - +6.5 (fast)
     - none
     - 0
     - 2,520.3
   * - `012 <012-eco-change.rst>`__
     - tile, changed
     - ad8a6c4
     - whole sign-off, PASS
     - +40.0
     - 0
     - +12.1 (fast)
     - none
     - 0
     - 6,401.2
   * - `012 <012-eco-change.rst>`__
     - top, changed
     - 6de2df9
     - whole sign-off, PASS
     - +63.1
     - 0
     - +6.5 (fast)
     - none
     - 0
     - 2,520.3
   * - `013 <013-release-signoff.rst>`__
     - tile, changed
     - c45913a
     - whole sign-off, release bars, PASS
     - +40.0
     - 0
     - +12.1 (fast)
     - none
     - 0
     - 6,401.2
   * - `013 <013-release-signoff.rst>`__
     - top, changed
     - c45913a
     - whole sign-off, release bars, PASS
     - +63.1
     - 0
     - +6.5 (fast)
     - none
     - 0
     - 2,520.3
   * - `014 <014-merged-rtl.rst>`__
     - tile
     - e0aca9e
     - whole sign-off, PASS
     - +44.0
     - 0
     - +10.6 (fast)
     - none
     - 0
     - 6,378.9
   * - `014 <014-merged-rtl.rst>`__
     - top
     - e0aca9e
     - whole sign-off, PASS; flat hold -1.7
     - +64.6
     - 0
     - +7.3 (fast)
     - none
     - 0
     - 2,536.7
   * - `014 <014-merged-rtl.rst>`__
     - top, clk inputs padded
     - 0de8c1f
     - slack, clocks, routing checks; flat hold +5.1
     - +64.6
     - 0
     - +7.3 (fast)
     - none
     - 0
     - 2,547.1
   * - `015 <015-release-signoff.rst>`__
     - tile
     - 3b52345
     - whole sign-off, release bars, PASS
     - +44.0
     - 0
     - +10.6 (fast)
     - none
     - 0
     - 6,378.9
   * - `015 <015-release-signoff.rst>`__
     - top
     - 3b52345
     - whole sign-off, release bars, PASS; Liberty check FAIL
     - +64.6
     - 0
     - +7.3 (fast)
     - none
     - 0
     - 2,547.1
   * - `015 <015-release-signoff.rst>`__
     - tile
     - fc55d0b
     - whole sign-off, release bars, PASS
     - +44.0
     - 0
     - +10.6 (fast)
     - none
     - 0
     - 6,378.9
   * - `015 <015-release-signoff.rst>`__
     - top
     - fc55d0b
     - whole sign-off, release bars, PASS; release 1.3
     - +64.6
     - 0
     - +7.3 (fast)
     - none
     - 0
     - 2,547.7
   * - `016 <016-first-769.rst>`__
     - tile
     - 3a852d3
     - detailed routing, outline grew to 99.900 um
     - +14.1 (router)
     - 0
     - +10.7 (router, fast)
     - none
     - 0
     - not read
   * - `016 <016-first-769.rst>`__
     - tile
     - 9c09256
     - sign-off timing checks at 769 ps
     - +22.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,434.9
   * - `016 <016-first-769.rst>`__
     - top
     - 9c09256
     - sign-off timing checks at 769 ps
     - +21.3
     - 0
     - +6.7 (fast)
     - none
     - 0
     - 2,522.6
   * - `017 <017-extraction.rst>`__
     - tile
     - 5979d47
     - sign-off timing checks at 769 ps
     - +22.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `017 <017-extraction.rst>`__
     - top
     - 5979d47
     - sign-off timing checks at 769 ps
     - +16.9
     - 0
     - +7.9 (fast)
     - none
     - 0
     - 2,567.0
   * - `018 <018-release-signoff.rst>`__
     - tile
     - b8b6ca0
     - whole sign-off at 769 ps, release bars, PASS
     - +22.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `018 <018-release-signoff.rst>`__
     - tile
     - b8b6ca0
     - whole sign-off at 833 ps, release bars, PASS
     - +86.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `018 <018-release-signoff.rst>`__
     - top
     - b8b6ca0
     - whole sign-off at 769 ps, release bars, PASS
     - +16.9
     - 0
     - +7.9 (fast)
     - none
     - 0
     - 2,567.0
   * - `018 <018-release-signoff.rst>`__
     - top
     - b8b6ca0
     - whole sign-off at 833 ps, release bars, PASS; own scripts stopped at ir-maps
     - +80.9
     - 0
     - +7.9 (fast)
     - none
     - 0
     - 2,567.0
   * - `018 <018-release-signoff.rst>`__
     - tile
     - d4a7d63
     - whole sign-off at 769 ps, release bars, PASS
     - +22.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `018 <018-release-signoff.rst>`__
     - tile
     - d4a7d63
     - whole sign-off at 833 ps, release bars, PASS
     - +86.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `018 <018-release-signoff.rst>`__
     - top
     - d4a7d63
     - whole sign-off at 769 ps, release bars, PASS
     - +16.9
     - 0
     - +7.9 (fast)
     - none
     - 0
     - 2,567.0
   * - `018 <018-release-signoff.rst>`__
     - top
     - d4a7d63
     - whole sign-off at 833 ps, release bars, PASS; release 2.0
     - +80.9
     - 0
     - +7.9 (fast)
     - none
     - 0
     - 2,567.0
   * - `019 <019-release-signoff.rst>`__
     - top
     - 87b6028
     - routed with the first ring master mend; sign-off slack, clocks, electrical and crossings at 769 ps, PASS
     - +44.1
     - 0
     - +7.5 (fast)
     - none
     - 0
     - 2,588.9
   * - `019 <019-release-signoff.rst>`__
     - tile
     - 415aef8
     - whole sign-off at 769 ps, release bars, PASS
     - +22.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `019 <019-release-signoff.rst>`__
     - tile
     - 415aef8
     - whole sign-off at 833 ps, release bars, PASS
     - +86.2
     - 0
     - +10.5 (fast)
     - none
     - 0
     - 6,436.5
   * - `019 <019-release-signoff.rst>`__
     - top
     - 3cc814b
     - whole sign-off at 769 ps, release bars, PASS
     - +36.6
     - 0
     - +8.0 (fast)
     - none
     - 0
     - 2,536.2
   * - `019 <019-release-signoff.rst>`__
     - top
     - 3cc814b
     - whole sign-off at 833 ps, release bars, PASS; release 2.1
     - +100.6
     - 0
     - +8.0 (fast)
     - none
     - 0
     - 2,536.2
