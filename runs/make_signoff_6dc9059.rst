=========================================================
make signoff from a clean checkout, and the release runs
=========================================================

We cloned commit 6dc9059 into an empty folder and ran ``make signoff`` once,
on the 15-core machine with nothing else of the project's running, except a
CI run (``.ci/run`` at nice 19) for 11 minutes near its start. It started at
13:14 UTC and ended after 159 minutes (``make signoff: 159 minutes``, exit
status 0). It built both levels from the RTL to GDS side by side (the tile on 7 threads, the fabric on 8 from the committed tile
views), ran the sign-off command on each, our own checks and the hand-off,
and every step passed. Then ``signoff run --release`` ran on both levels at
the same commit. The fabric's first release run failed because the hand-off
had streamed the GDS files again, and both release runs were repeated on the
new streams (see Release runs).

The layouts are named tile-route-10 and fabric-route-6, and the sign-off runs
signoff-tile-6 and signoff-fabric-5. The release runs are release-tile-1,
release-fabric-1 (failed), release-tile-2 and release-fabric-2.

Stages
======

Seconds per stage, from ``genElapsedTime.py`` on each level's logs. The ECO
stage (``5_4_eco``) is timed from its log's first and last lines, since the
script gives no elapsed line for it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile (s)
     - Fabric (s)
   * - synthesis (1_1 to 1_synth)
     - 64
     - 51
   * - floorplan, taps, grid (2_1 to 2_4)
     - 42
     - 47
   * - placement (3_1 to 3_5)
     - 176
     - 170
   * - clock tree (4_1)
     - 111
     - 229
   * - global route (5_1)
     - 188
     - 332
   * - detailed route (5_2)
     - 5,337
     - 5,192
   * - ECO (5_4)
     - about 270
     - about 240
   * - fill, merge, final report (5_3, 6_1, 6_report)
     - 162
     - 324

The fabric's final stage waits for the tile's GDS, which came at 14:58, 4
minutes before the fabric's final database. The two levels' layouts were done
1 h 48 min after the start. The tile's sign-off then ran beside the fabric's
final stage and the checks on the layouts, and the fabric's sign-off after
it.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - both levels to the final database
     - 13:14
     - 15:02
   * - tile views and sign-off (6 jobs), signoff-tile-6
     - 14:58
     - 15:12
   * - fabric sign-off (10 jobs), signoff-fabric-5
     - 15:12
     - 15:42
   * - layout checks (four-state, scan shift, tile skew, flat timing, SLVT)
     - beside the sign-off runs
     - 15:44
   * - ir-tiles, port-toggles, hand-off
     - 15:44
     - 15:53

Detailed routing
================

Both routers ran to their own end condition (``TILE_DRT_PASSES`` and
``FABRIC_DRT_PASSES`` at 64, a cap neither reaches).

.. list-table::
   :header-rows: 1

   * - Pass
     - Tile violations
     - Tile time (min)
     - Fabric violations
     - Fabric time (min)
   * - 0
     - 10,561
     - 16.4
     - 10,619
     - 24.6
   * - 1
     - 1,883
     - 29.3
     - 1,260
     - 34.1
   * - 2
     - 1,306
     - 22.8
     - 603
     - 15.1
   * - 3
     - 36
     - 13.4
     - 13
     - 7.2
   * - 4
     - 2
     - 1.2
     - 2
     - 1.0
   * - 5
     - 2
     - 0.3
     - 2
     - 0.0
   * - 6
     - 0
     - 4.4
     - 0
     - 3.3

The tile's counts equal tile-route-9's pass for pass (`Tile: routed to zero,
clock leaves and ports <tile_route_9.rst>`_), at about half its times, on a
faster machine. Global route had no overflow at either level (tile M2 at
69.8% of its reduced capacity, fabric M2 at 18.1%).

ECO stage
=========

The tile's stage repeated tile-route-9's repair of the 20 slew misses on
one net:

::

   eco: routed setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 5.2 ps (floor 5.0 ps), 20 slew misses
   eco: 4 nets to route again
   eco: after the repair setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 5.2 ps

The fabric's stage put 16 delay cells ahead of hold endpoints, most of them
in the bridge FIFOs' select and count registers, and rerouted 32 nets in
four passes (7, 1, 1, 1, then 0 violations):

::

   eco: routed setup WNS 37.0 ps, TNS 0.0 ps, hold WNS -3.7 ps (floor 5.0 ps), 0 slew misses
   eco: 16 delay cells
   eco: 32 nets to route again
   eco: 32013 nets held, 8498 of them copied as obstacles
   eco: after the repair setup WNS 37.1 ps, TNS 0.0 ps, hold WNS 5.9 ps

Sign-off
========

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``rebuilt`` check found the committed tile views equal to the ones
the run built, and the fabric's run read those same files (its inputs list
the same checksums), so the fabric was built and timed on tile-route-10's
own views. The ``record`` check passed at both levels against
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (signoff-tile-6)
     - Fabric (signoff-fabric-5)
   * - setup at SS, func
     - +11.5 ps
     - +37.3 ps (``row1_west_peer_ready`` into the west bridge)
   * - hold at FF
     - +5.2 ps
     - +6.2 ps (``row1_east_in_vc`` into the east bridge)
   * - clock skew, port skew, clock pin slew at TT
     - 22.3 ps, 12.6 ps, 34.0 ps
     - 76.5 ps, 35.7 ps (clk at SS), 54.5 ps
   * - cells
     - 25,995 at synthesis, 23,286 logic and 3,966 registers at sign-off
     - 23,627 at synthesis, 22,025 logic and 9,302 registers of the top
   * - cell area, wire length
     - 3,740.6 um2, 192,271 um
     - 5,846.8 um2 of the top, 225,264 um
   * - router violations, DRC outside the stock classes, LVS
     - 0, 0 (18,450 stock markers not judged, 36 of 81 windows), clean
     - 0, 0 (286,863 stock markers not judged, 180 of 900 windows), clean
   * - power at SS
     - 10.24 mW (test=workload)
     - 99.89 mW (test=virus, tiles at 10.24 mW each)
   * - static IR drop
     - VDD 0.416%, limit 0.64%
     - VDD 1.139% at ``u_tile4``, VSS 0.991% at ``u_tile7``, limit 1.76%
   * - timed and excepted endpoints
     - 20,716 and 0
     - 51,858 and 21,132

Our own checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - tile and fabric pass (12,600 and 175,112 samples)
   * - ``make scan-tile``, ``make scan-fabric``
     - 4 chains of 991 and 992 flops; 36 chains shifted over 3,017 cycles
       (2,760, 2,761, 1,888 and 1,889 flops on the top's own chains)
   * - ``make tile-clock-check``
     - skew 27.3 ps at SS and 23.2 ps at FF (limit 80 ps), clock pin slew at
       most 38.3 ps
   * - ``make flat-timing``
     - setup +15.4 ps at SS func, hold +28.2 ps at SS and +3.6 ps at FF in
       both modes; clk skew 80.4 ps at SS and 59.4 ps at FF, link_clk 54.4 ps
       and 41.4 ps (limit 100 ps)
   * - ``make slvt-share``
     - tile 0.4% (116 of 26,040 cells), fabric top 11.7% (3,522 of 30,179),
       limit 35%
   * - ``make ir-tiles``
     - VDD 1.892% at ``u_tile4``, VSS 1.759% at ``u_tile7``, bridges and local
       stages at most 1.056% (limit 3% at 1.25 times the virus power)
   * - ``make port-toggles``
     - every flit group of every placed tile at most 1.00 times the tile run's
       rate except the input header bits (47:40), 1.50 times (0.749 against
       0.499 toggles a cycle)
   * - ``make handoff``
     - every view written and read back (KLayout, OpenROAD, OpenSTA at SS,
       TT and FF in func and at SS in shift), manifest at the clean commit;
       the tile views equal the ones the fabric was built with. The step
       streamed both GDS files again (see Release runs).

Release runs
============

``signoff run signoff/tile.toml --release -j 4`` ran in the same folder after
the tile's sign-off, with its own output folder, and passed
(release-tile-1). ``signoff run signoff/fabric.toml --release -j 10`` ran
after the hand-off and failed (release-fabric-1):

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail twite_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 17.964, recorded as 99.974 (within 2)
   SIGNOFF FAIL fabric (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The hand-off step had streamed both GDS files again. ``make handoff`` needs
the views targets, which need ``tile-final`` and ``fabric-final``, and the
flow's ``finish`` target merges the GDS on every call, since the merge
depends on the phony ``check-klayout``. Within the ``make signoff`` run that
happened once per level, before the sign-off runs. The hand-off, a make of
its own, ran it again at 15:44 (tile) and 15:46 (fabric), so the tile's GDS
no longer matched the one that signoff-tile-6 had judged (SHA-256 c1bab0b5
before, 3f5b7ba1 after). The fabric's levels check then found no tile run for
that GDS, counted no tile power, and the power figure fell to the top's own
17.96 mW. The databases, netlists and parasitics did not change (the
manifest's database checksums equal those of both sign-off runs).

We kept signoff-tile-6's folder and ran the tile's release run again into
``build/signoff/tile``, where the fabric's levels check reads it
(release-tile-2, on the second stream), and then the fabric's
(release-fabric-2):

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two tile streams are the same layout as far as the runs show: the 36 DRC
windows that signoff-tile-6 and release-tile-2 clipped from them are equal
shape for shape (``tests/gds/window_diff.py``, which reports a window as
different when it is given two different windows). So are the fabric's 180
windows of signoff-fabric-5 and release-fabric-2. The hand-off holds the
second streams (the manifest's SHA-256 of the fabric GDS, 356d76bc, is the
one release-fabric-2 lists), which the release runs judged. Their figures
equal those of the sign-off runs.

After the release commit, ``tile-final`` and ``fabric-final`` run the flow's
``finish`` only when the routed database or the level's flow files differ
from the checksums of their last run (and, for the fabric, the tile's GDS),
so a later make no longer streams a signed-off GDS again. We tried it on a
copy of both build folders. Without a checksum file each target ran
``finish`` once and streamed its GDS again. Called again, ``tile-final`` and
``fabric-final`` printed that the final stage is up to date and left both
GDS files as they were (SHA-1 46627fd6 and 837d851e before and after), and
after a comment was added to ``flow/tile/rc.tcl`` the tile's stage ran again.
A whole ``make signoff`` at commit 22b15f4 then kept both GDS files too (see
make signoff with the final stages guarded).

Against the earlier layouts
===========================

The tile came out as tile-route-9 did, figure for figure (slack, cell area,
power, the router's counts). The fabric differs from fabric-route-5 because
fabric-route-5 was placed and routed on tile-route-5's abstract and timed
with tile-route-5's Liberty, while fabric-route-6 used tile-route-9's views
(equal to tile-route-10's). Its setup at SS is 0.8 ps lower and its hold at
FF 0.2 ps higher. The ECO stage needed 16 delay cells instead of 19, the top's
cell area is 0.3% smaller and its wire 0.2% longer. The virus power is 0.1%
lower (99.89 against 99.97 mW). The per-tile IR figures and the scan lengths
are unchanged. The local stages' worst drop rose from 1.027% to 1.056%, and
that of the top's other cells from 1.048% to 1.077%.

What this run does not cover
============================

- The DRC deck ran on sampled windows at both levels (36 of 81 and 180 of
  900), as sign-off draws them. Other windows were not checked.
- LVS traced the GDS's metal and vias to the cells' pins. No device was
  extracted, and inside the fabric the tiles were traced only to their pins.
- Power comes from simulations without cell delays, so glitch power is left
  out. The fabric's power at a sustained workload below the virus was not
  measured.
