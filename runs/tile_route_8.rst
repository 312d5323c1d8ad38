==========================================
Tile routing: margins and a fourth pass
==========================================

tile-route-8 rebuilt the tile from its floorplan at commit 6997b64 (the
synthesized netlist of tile-route-5), seven threads, with three changes
drawn from the tile's first sign-off run
(`First full sign-off run of the tile <signoff_tile_1.rst>`_):

- a setup margin of 10 ps and a slew margin of 20% in every repair, since
  setup (-18.2 ps, ``rst_n`` into output registers) and slew (26 pins at
  0.328 ns) had been met at global route and missed after routing;
- leaf clusters of at most 20 um (``CTS_CLUSTER_DIAMETER``), meant for one
  clock gate's 14 registers over 20 x 27 um, which had shared a leaf whose
  clock pins reached 66 ps of slew at TT against 60 ps;
- four passes of detailed routing (``TILE_DRT_PASSES = 4``) instead of one.

Results before routing
======================

The tree now has 554 leaves on the four chains (the reorder by leaf cut the
leaf changes along the chains from 868, 900, 793 and 845 to 128, 162, 140 and
120), and hold repair added 418 buffers. Global route has no overflow and
reports +10.1 ps of setup at SS.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 12,002
     - 40.4
   * - 1
     - 2,045
     - 54.1
   * - 2
     - 1,863
     - 50.3
   * - 3
     - 118
     - 27.0

The first three passes repeat tile-route-3 and tile-route-6 (11,612, 2,198,
1,829). The fourth pass, the first one in which the router rips up nets near
each marker and no longer holds to the global routes, takes the count from
1,863 to 118. The fabric behaved the same way in fabric-route-4
(`Fabric: supply vias in the channels, and margins <fabric_route_4.rst>`_),
so the earlier runs were stopped just before the step that converges. What
is left after the fourth pass:

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      6      0      3      0
   EOL                  4      0      1      0      1      0      1
   Metal Spacing        7      0     19      0      9      0      2
   Recheck              4      0      3      0      2      0      0
   Short                7      1      7      0      7      0      0
   eolKeepOut          24      0      3      0      4      0      3

Where the markers sit
=====================

In the second pass's report, markers within 0.5 um of an M5 strap pair (where
the supply via stacks land on every rail) are 1.6 times as dense as elsewhere,
and the regions that carry the second set of M5 straps (the central third and
the two M6 bands) hold 1.8 times the density of the rest. The stacks' M3 and
M4 pads account for most of the M3 spacing markers. This did not stop the
fourth pass from converging, so the supply grid is left as it is.

Sign-off checks
===============

``signoff run signoff/tile.toml -D tile_work=build/tile_x8 --only
routing,lvs,slack,clocks,electrical,ir,drc -j 4`` (22 minutes, beside the
fabric's run):

.. list-table::
   :header-rows: 1

   * - Check
     - tile-route-5 (one pass)
     - tile-route-8 (four passes)
   * - routing (sign-off's count)
     - 8,051 markers, 1,046 shorts
     - 88 markers
   * - drc, outside the stock rules
     - 368 markers in 36 windows
     - 15 markers (M4 bends 8, M4 and M5 spacing 6, V4 spacing 1)
   * - lvs
     - 480 shorts
     - 11 shorts
   * - slack
     - setup -18.2 ps at SS, 13 endpoints
     - setup -24.6 ps at SS, 76 endpoints (TNS -0.88 ns), from input ports
       (worst ``east_in_flit[42]``) into the input ports' entry registers;
       hold +4.9 ps at FF
   * - electrical
     - slew 0.343 ns on 30 pins
     - pass
   * - clocks
     - clock pin slew 66.2 ps at TT on 6 pins, skew 34.9 ps
     - clock pin slew 66.8 ps at TT on 7 pins, skew 60.9 ps
   * - ir
     - 0.414% (VDD)
     - 0.44%

The slew margin cleared the electrical check. The setup margin did not hold
through routing: global route read +10.1 ps, and the input paths lost about
35 ps by the end of detailed routing. The paths have not been read yet to
find where. The leaf diameter did
not split the gated net it was meant for (its leaf still drives 15 sinks over
20 x 27 um), so it was taken out of the flow again, and the clock pin slew
needs its own fix.

Not done
========

The tile of record for the fabric stays tile-route-5, since fabric-route-4 was
built on its views and GDS. tile-route-8 went through the flow's final stage
in its own folder (``build/tile_x8``) and has no views yet. No ECO stage ran on
it, and it still needs more passes to reach zero.
