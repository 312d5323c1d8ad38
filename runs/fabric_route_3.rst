==============================================
Fabric routing on the routed tile's views
==============================================

Runs fabric-route-2 and fabric-route-3 rebuilt the fabric from a clean
``build/fabric`` at eight threads, with the views of the routed tile of
tile-route-5 (LEF with the M6 bands open, Liberty at SS and FF, each written
in a session of its own) in place of the interim abstract of fabric-route-1.
fabric-route-1 had left 12,272 violations after its first pass of detailed
routing, nearly all on M2 and M3 (`Fabric constraints and first routing
<fabric_route_1.rst>`_).

Changes
=======

- Placement density 0.45 instead of 0.60, and a site of padding on each side
  of every cell, as in the tile: the top's cells fill about a sixth of the
  free core and had packed into clusters along the channels.
- The tile's global-route layer adjustments (M2 0.5, M3 0.35, M4 to M7 0.2).
- The scan chains over the top's registers reordered by clock leaf after the
  tree (``scan_restitch.tcl``). Placement repair had buffered a few of the
  chains' nets; the script passes through those buffers and removes them
  once they drive nothing:

  ::

     scan_restitch: chain 32, 2760 flops on 225 leaves, leaf changes 2251 before, 236 after, 3 of 3 buffers removed
     scan_restitch: chain 33, 2761 flops on 226 leaves, leaf changes 2248 before, 247 after, 2 of 2 buffers removed
     scan_restitch: chain 34, 1888 flops on 153 leaves, leaf changes 1540 before, 168 after, 0 of 0 buffers removed
     scan_restitch: chain 35, 1889 flops on 154 leaves, leaf changes 1545 before, 161 after, 4 of 4 buffers removed

  The first version stopped at the first such buffer ("chain 32 ends on
  ...word_q[0], not on its end cell"), which showed that case.

fabric-route-2: hold repair stopped
===================================

fabric-route-2 (commit a9583f8 with the changes above) passed the clock tree
and stopped in hold repair at global route:

::

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_37013_/SN' is not connected to net '_09816_'.
   Error: global_route.tcl, 121 ODB-1200

``_37013_`` was one of the 455 half and full adders (HAxp5, FAx1) that the
platform's adder map puts into the synthesized netlist; SN is an output of
HAxp5. The fabric is now synthesized without the adder map, as the tile
already was (``ADDER_MAP_FILE`` empty), which also took its own cells from
24,246 to 23,627 (signoff's count, without the eight tile instances).

fabric-route-3
==============

Commit b320ec9, from synthesis. After the tree (``post_cts.tcl``):

::

   clock balance: clk top registers 5523, 616.5 / 651.9 / 684.2 ps (min / mean / max)
   clock balance: tile pins 8, 453.0 / 454.8 / 456.7 ps, tile flops from 616.3 to 670.2 ps
   clock balance: link_clk registers 3779, 560.1 / 572.2 / 584.8 ps

Setup after repair at the tree +1.7 ps, hold +5.0 ps at the 5 ps margin.
Global route (27 minutes from synthesis to here) had no overflow; usage M2
17.5%, M3 17.4%, M4 9.6%. Setup +0.09 ps at SS; hold repair ended at
-24.2 ps (TNS -41.4 ps) on ``u_bridge_row0_west.g_vc[1].u_inbound_fifo.write_count_q[1]``
(RSZ-0064). A hold report of the same database at FF alone, with placement
parasitics, read +5.0 ps.

Detailed routing ran three passes (``-droute_end_iter 2``) at eight threads.
The first pass took 55 minutes and left 10,282 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    238      0    141      0
   EOL                  0    235      0    113      0     64      0      4
   Metal Spacing      316    232      0   1150      0    228      0    139
   Recheck             14   2065      0   1341      0    418      0     42
   Short                0    775     52    287     22    127     11     31
   eolKeepOut           0   1638      0    251      0    333      0     15

The second and third passes took 73 and 28 minutes:

::

   pass 1  [INFO DRT-0199]   Number of violations = 1081.
   pass 2  [INFO DRT-0199]   Number of violations = 530.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0     84      0     43      0      1
   EOL                  0      2      9      0      2      0      0      0
   Metal Spacing       27      4    105      0     26      0     13      0
   Recheck              2     95     65      0      5      0      0      0
   Short                0      1     13      0      1      0      0      0
   eolKeepOut           0      9     14      0      9      0      0      0

Detailed routing took 159 minutes in all (peak 16.5 GB). A copy of the
global-route database routed with one pass only, at seven threads, was
stopped at 80% of its pass once the third pass above was nearly done. The
final stage (fill, extraction, GDS with the routed tile of tile-route-5
merged) took 8 minutes; the GDS is 107 MB.

The flow's own final report put the worst supply drop at 3.27% (20.6 mV of
0.63 V), with the platform's estimate of power and its own supply points. It
is not the specification's check, which signoff's ir makes with the bumps
as sources at 1.25 times the power virus's power; its figures are in the
sign-off record.
