=======================================================
Tile routing: scan order by clock leaf, supply via stacks
=======================================================

Runs tile-route-6 and tile-route-7 started from the placement of tile-route-5
(commit 5bfe23b) and tried two causes of the slow detailed routing found in
that run's reports. Both ran at seven threads beside the fabric's runs.

Hold buffers on the scan paths
==============================

A hold report of the routed tile at FF (``report_checks -path_delay min`` to
one SI pin behind every 400th hold buffer) showed why hold repair had added
about 2,650 delay cells: a scan input came from a flop on another leaf of the
clock tree, often from the ungated branch into a gated one, and the capture
clock arrived 20 to 30 ps after the launch clock. Of the 2,735 hold buffers in
the netlist, 2,503 drove an SI pin directly, and each added 37 to 40 ps where
8 to 15 ps was missing::

   u_switch_allocator.priority_q[15]/QN (SDFHx1)       34.3  153.2 v
   hold3796/Y (HB4xp67)                                40.3  193.6 v
   g_input[1]...g_entry[0].flit_q[44]/SI                0.2  193.8 v
   ...flit_q[44]/CLK via the entry's payload clock gate       145.2 ^
   clock uncertainty 10.0, library hold time 5.8        161.0   required
   slack (MET)                                           32.8

``flow/scripts/scan_restitch.tcl`` (run from ``post_cts.tcl``, before timing
repair) keeps each chain's flops and ends and reorders the chain leaf net by
leaf net. In tile-route-6:

::

   scan_restitch: chain 0, 991 flops on 127 leaves, leaf changes 868 before, 126 after
   scan_restitch: chain 1, 992 flops on 163 leaves, leaf changes 903 before, 162 after
   scan_restitch: chain 2, 991 flops on 148 leaves, leaf changes 796 before, 147 after
   scan_restitch: chain 3, 992 flops on 127 leaves, leaf changes 861 before, 126 after
   [INFO RSZ-0046] Found 1511 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 423 hold buffers.

With 30 more at global route, the tile took 453 hold buffers instead of about
2,650. Global route had no overflow, setup +0.6 ps and hold met. Global-route
usage hardly moved (M2 65.3% against 67.3%, M3 59.9% against 57.9%), since
the reordered chains run longer wires between leaves, and the first pass of
detailed routing left 11,814 violations in 38 minutes, against 11,612 in
tile-route-4. The run was stopped there.

Supply via stacks on M3
=======================

Of the 911 M3 spacing violations after the first pass of tile-route-5, 699
were against VDD or VSS: the platform's via arrays from the M2 rails to the
M5 straps (3 cuts on V2, 2 on V3 and V4) leave an M3 landing 90 nm wide, three
M3 tracks, at every rail crossing. tile-route-7 (the order by leaf as above)
built the grid with one cut a layer and the M3 and M4 landings on their
tracks (``add_pdn_connect -layers {M2 M5} -max_columns 1 -ongrid {M3 M4}``).
Global route then counted 202,117 M3 resources instead of 192,124, with no
overflow, setup +0.5 ps and hold met. The first pass of detailed routing
still left 11,649 violations, and M3 spacing rose:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    130      0    158      0     21      0
   EOL                  0    586      0    101      0     95      0     10      0      1
   Metal Spacing       13    233      0   1276      0    211      0    117      0     23
   Recheck              9   1499      0    969      0    362      0     64      0      4
   Short                0    707     14    143      6    116     25     91      3     17
   eolKeepOut           0   3780      0    363      0    444      0     54      0      3

Sixty percent into the second pass it stood at 7,087 violations, against
6,776 at the same point of tile-route-4, and it was stopped to leave the
cores to the fabric. The single-cut stacks are not in the flow.

Neither change alters the first pass: the violations of every run since
tile-route-3 are mostly M2 end-of-line keep-outs at pin access, spread over
the whole tile, and each pass takes 35 to 47 minutes at seven or eight
threads. The order by clock leaf stays in the flow for the hold buffers it
saves; the routed tile of record is still the one of tile-route-5.
