=====================================================
make signoff with the reset into the tiles mended
=====================================================

This record comes from two ``make signoff SIGNOFF_RECORD=--record`` runs in
one folder.

1. From a clean checkout of commit 756d9cb, which mends the reset from the
   top's leaves into the tiles (see the specification, Reset into the
   tiles): the run built both levels from the RTL to GDS (layouts
   tile-route-19 and fabric-route-10), passed the tile's sign-off at both
   grades and our flat timing at both grades, and failed the fabric's
   sign-off at both grades on two items (below).
2. At commit 9e66923, which changes only the fabric's ECO stage, in the same
   folder: the routed fabric database from before the first run's ECO
   (``5_2_route_pre_eco.odb``, which the ECO keeps) was put back as
   ``5_2_route.odb``, and ``make signoff`` ran the fabric's ECO and final
   stages again (layout fabric-route-11), then every sign-off run and own
   check. Every other stage's database is the first run's. A clean
   checkout of 9e66923 should build them alike, since only the ECO's
   script and a variable that it reads differ; that was not run.

So the layout of record was not built in one clean run from start to end;
a clean ``make signoff`` of 9e66923 was not run. One was run later, from a clean
checkout of 6e1069b, and built the same databases (run record "make signoff
of the layout of record from a clean checkout").

First run, from a clean checkout of 756d9cb
===========================================

The run started at 04:17 UTC on 23 December. The tile came out as
tile-route-18 had: the same ECO lines, the same ``6_final.odb`` (equal
SHA-1) and views equal to the committed ones; detailed routing again took 7
passes (10,505, 1,815, 1,413, 26, 2, 2, 0) in 57 minutes on 7 threads. So
tile-route-19 is tile-route-18, and its picture is ``runs/tile_route_18.png``.

The fabric put in the reset drivers and moved the leaves' clocks as
fabric-grt-reset-5 had, with the same global route, and detailed routing
reached zero violations in 12 passes (9,978, 1,030, 468, 11, 2, 2, 1, 1, 1,
1, 1, 0) in 57 minutes on 8 threads. Its ECO put two delay cells before
bridge FIFO registers for hold (setup +22.8 ps, hold +5.7 ps by its own
extraction, with the flow's margin on the tile inputs).

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF FAIL fabric (not signed off): 25 passed; failed: grid, ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL fabric_1ghz (not signed off): 25 passed; failed: grid, ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

- grid: 16 supply pins are on no net of their kind, those of the 8 reset
  drivers. ``post_cts.tcl`` gives them dont_touch, and ``global_connect``
  leaves a dont_touch cell alone. The ir item could not run for the same
  reason ("the current of tile_reset_driver_54057 ... cannot be counted,
  since their supply pins are on no supply net").
- electrical: one pin over the slew limit, the ``scan_out[6]`` port buffer
  (``output1796/Y``, 0.3253 ns against 0.32 ns) in func and shift. The
  fabric's ECO had counted it and its repair_design had left it.

Our flat timing passed at both grades in that run: at 1.0 ns setup +2.3
ps at SS func (``local5_in_flit[47]`` into local stage 5, a port budget
path) and the reset paths +40.3 ps at worst (tile 1; tile 0 +87.4 ps,
against -12.8 ps on fabric-route-9); at 1176 ps +27.5 ps; hold +5.3 ps at FF
in every session. The run was stopped during its hand-off read-back, once
the second run had started in the folder.

Second run, at 9e66923
======================

The run started at 06:30 UTC. Every stage up to the fabric's routing was
left as the first run wrote it; the tile's sign-off and views ran again on
the same tile. The fabric's ECO printed:

::

   eco: 16 supply pins of dont_touch cells connected
   eco: 3 drivers of nets over 272 ps to SLVT: scan_out[6] (output1796, 325 ps), net3629 (place3630, 282 ps), net3734 (place3735, 295 ps)
   eco: routed setup WNS 22.8 ps, TNS 0.0 ps, hold WNS 2.1 ps (floor 5.0 ps), 0 slew misses
   eco: 2 delay cells
   eco: after the repair setup WNS 22.8 ps, TNS 0.0 ps, hold WNS 5.7 ps

and its final stage wrote the GDS at 06:36.

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fabric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fabric_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are signoff-tile-12, signoff-tile_1ghz-5, signoff-fabric-11 and
signoff-fabric_1ghz-5 (the first run's were signoff-tile-11,
signoff-tile_1ghz-4, signoff-fabric-10 and signoff-fabric_1ghz-4). Main
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile
     - tile_1ghz
     - fabric
     - fabric_1ghz
   * - setup at SS
     - +79.9 ps
     - +10.2 ps
     - +27.5 ps (link_clk)
     - +22.6 ps (clk, ``local5_in_flit[47]``); link_clk +27.5 ps
   * - hold at FF
     - +5.3 ps
     - +5.3 ps
     - +5.7 ps
     - +5.7 ps
   * - power at the virus (tile: workload)
     - 10.29 mW
     - 12.03 mW
     - 100.23 mW
     - 116.75 mW
   * - static IR drop, worst rail
     - 0.413%
     - 0.484%
     - 1.144%
     - 1.336%
   * - clock skew
     - 29.1 ps
     - 29.1 ps
     - 78.7 ps
     - 78.7 ps
   * - router throughput
     - 204.0 Gb/s
     - 240.0 Gb/s
     - \-
     - \-

Own checks
----------

- Flat timing, 1000 ps: setup +2.3 ps at SS func (``local5_in_flit[47]``
  into local stage 5, a port budget path), +686.3 ps in shift; hold +23.2
  ps at SS and +5.3 ps at FF in both modes. All four sessions pass. By
  class at SS func: reset and other paths into the tiles +40.3 ps
  (``g_tile_reset[1]`` into tile 1's output registers), tile to tile +143.8
  ps, local stage into the tiles +157.3 ps, bridges +131.2 ps, bridge
  inputs +27.5 ps. Hold by class at FF: local stage into the tiles +8.5 ps,
  out of the tiles +11.1 ps, tile to tile +36.9 ps, the top's scan paths
  +5.7 ps (bridges) and +6.5 ps (local stages), link inputs +6.0 ps; the
  worst, +5.3 ps, lies inside tile 1.
- Flat timing, 1176 ps: setup +27.5 ps at SS func, hold as at 1000 ps; all
  four sessions pass.
- Flat clock skew: clk 83.1 ps at SS and 59.5 ps at FF, link_clk 37.6 and
  33.3 ps (100 ps).
- Tile clock skew 35.1 ps at SS and 27.0 ps at FF (80 ps). SLVT: tile 1.0%
  (269 of 26,212 cells), fabric top 11.6% (3,535 of 30,547). Scan shift:
  the tile's 4 chains over 1,248 cycles and the fabric's 36 over 3,017
  cycles. Four-state simulation passes at both levels.
- Fabric power with the tiles flat: 87.62 mW at the virus and 76.31 mW at
  the sustained workload at 1176 ps; 101.86 and 88.57 mW at 1000 ps.
- Static IR drop at 1.25 times power at every placed tile: at 850 MHz VDD
  1.927% (u_tile4) and VSS 1.762% (u_tile7), the top's own cells at most
  1.074%; at 1.0 GHz VDD 2.253% (u_tile4) and VSS 2.061% (u_tile7), the top's
  cells at most 1.257%. Both pass (3%).
- Hand-off: the views with the SDC of each mode at each grade were written
  and read back (every read-back line passed). The manifest step then
  stopped, since the release runs, started in the same folder before the
  run had ended, had emptied ``build/signoff/tile``, whose report the
  manifest reads. So this run ended after 64 minutes with exit status 2
  from make.

Release runs
============

At 14fcf6f, which adds this run's ``runs/signoff.csv`` and IR tables to
9e66923, the four levels ran with ``--release`` in the same folder, side by
side (3, 3, 4 and 4 cores), from 07:29 UTC, without ``--out``, so into the
same run folders as ``make signoff``:

::

   signoff run signoff/tile.toml --release -j 3          SIGNOFF PASS tile: 28 passed (release-tile-6)
   signoff run signoff/tile_1ghz.toml --release -j 3     SIGNOFF PASS tile_1ghz: 28 passed (release-tile_1ghz-2)

The two fabric runs (release-fabric-6 and release-fabric_1ghz-2) stopped
with an error on power and ir: the fabric counts each tile with the power
in ``build/signoff/tile/report.json``, which the tile's release run had
emptied at its start and not yet written. They were stopped at 07:52, and
both ran again from 07:52 with their own folders (``--out
build/release/fabric`` and ``build/release/fabric_1ghz``, 7 cores each),
reading the tile release runs' reports:

::

   signoff run signoff/fabric.toml --release -j 7 --out build/release/fabric            SIGNOFF PASS fabric: 29 passed (release-fabric-7)
   signoff run signoff/fabric_1ghz.toml --release -j 7 --out build/release/fabric_1ghz  SIGNOFF PASS fabric_1ghz: 29 passed (release-fabric_1ghz-3)

Both ended at 08:19. The hand-off manifest command of the second run was
then run again by hand, as the run had printed it, with the fabric levels'
reports from these two release runs and the tiles' from their release runs
(the second run's own reports of those folders were gone): it wrote
``build/handoff/MANIFEST.txt``, 26 files, each read back.
