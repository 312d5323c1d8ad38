=======================================================
make signoff of the fabric built with hold at its cause
=======================================================

Commit 790e5c1 makes the build of run record "Fabric hold at its cause"
(``FABRIC_HOLD_AT_CAUSE = 1``) the fabric's default at 1000 ps; the tile's
build is unchanged. ``make signoff SIGNOFF_RECORD=--record`` ran from a
clean clone of 790e5c1, alone on the machine, from 14:06 UTC on 23 December
for 129 minutes, without an error from make. Its layouts are tile-route-21
and fabric-route-13, and they are the layout of record of release 1.1 from
commit 73208cd on, which adds this run's ``runs/signoff.csv`` and IR tables
and nothing a build reads.

Layout
======

The tile's detailed routing took 7 passes (10,505, 1,815, 1,413, 26, 2, 2,
0 violations) in 53 minutes on 7 threads, and its ECO printed the lines of
tile-route-19's. Its ``6_final.odb`` equals tile-route-19's by SHA-1
(906fcbb8bbdf, first 12 hex digits), so tile-route-21 is tile-route-19 and
the committed tile views stand.

The fabric's detailed routing took 7 passes (10,761, 1,132, 568, 14, 1, 1,
0) in 50 minutes on 8 threads, against 12 passes and 57 minutes for
fabric-route-12. Its ECO connected the 16 supply pins of the reset drivers,
gave 3 drivers near the slew limit their SLVT twins (the same 3 as in
fabric-route-11) and put 10 delay cells in for hold, before the ECO's
repair at -1.4 ps at worst by its own extraction and +5.1 ps after; setup
+29.4 ps in the same view. These are the violation counts and ECO lines of
the trial fabric-route-hold-1; the databases are not byte-equal to that
trial's, which ran the flow's steps directly, and every flat figure below
equals the trial's.

The fabric top holds 29,390 cells (30,547 in fabric-route-11), 2,137 of
them delay cells (4,068), read from the final netlist by following each
delay cell's output to its loads:

.. list-table::
   :header-rows: 1

   * - The cell drives
     - fabric-route-13
     - fabric-route-11
   * - a scan input (SI) only
     - 119
     - 2,101
   * - logic
     - 1,121
     - 1,074
   * - a register's D pin
     - 792
     - 647
   * - another delay cell
     - 98
     - 230
   * - mixed
     - 7
     - 16

The chains now step from later clock leaves to earlier ones: the four
chains of the top changed leaf 241, 238, 170 and 166 times along their
length (scan_restitch, arrival order), and the scan wires lengthened the
top's routed wire from 225,392 to 266,241 um (sign-off's figure). Cell
area fell from 5,876.0 to 5,773.9 um2. The layout picture is
``runs/fabric_route_13.png``.

Sign-off
========

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fabric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fabric_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are signoff-tile-14, signoff-tile_1ghz-7, signoff-fabric-13 and
signoff-fabric_1ghz-7. The record step wrote their figures to
``runs/signoff.csv``: the tile's rows are unchanged; the fabric's changed
as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-fabric-13 / signoff-fabric_1ghz-7
     - signoff-fabric-12 / signoff-fabric_1ghz-6
   * - setup at SS
     - \+31.8 ps (link_clk, a link input) / +28.8 ps (clk, local4_peer_ready)
     - \+27.5 ps / +22.6 ps
   * - hold at FF
     - \+5.0 ps
     - \+5.7 ps
   * - power at the virus, SS
     - 100.69 mW / 117.29 mW
     - 100.23 mW / 116.75 mW
   * - static IR drop of the top, worst rail
     - 1.147% / 1.340% (VDD at u_tile4)
     - 1.144% / 1.336%
   * - cell area
     - 5,773.9 um2
     - 5,876.0 um2
   * - routed wire
     - 266,241 um
     - 225,392 um

``make ir-report IR_COMMIT=790e5c1 IR_FABRIC_RUN=signoff-fabric-13
IR_TILE_RUN=signoff-tile-14 IR_FABRIC_RUN_1GHZ=signoff-fabric_1ghz-7
IR_TILE_RUN_1GHZ=signoff-tile_1ghz-7`` wrote the IR tables.

Own checks
==========

Every own check passed:

- Flat timing at 1000 ps: setup +9.8 ps at SS func (local4_peer_ready into
  local stage 4, a local input's port budget; 119.7 ps of the path is one
  hold delay cell), hold +5.0 ps at FF func (row0_east_in_valid, a link
  input, into bridge row0_east) and +5.1 ps at FF shift. By class at FF:
  link inputs +5.0, bridges' own scan +5.1, local stages +7.4, into the
  tiles +10.2, local inputs +17.4, out of the tiles +19.0, local outputs
  +20.7, tile to tile +37.1, bridge outputs +45.8 ps. The reset from the
  top's leaves into the tiles at SS: +49.3 ps (the into_tiles class at
  setup). At 1176 ps: setup +31.8 ps, hold as at 1000 ps.
- Flat clock skew: clk 80.8 ps at SS and 59.6 ps at FF, link_clk 37.3 and
  32.3 ps.
- Tile clock skew 35.1 ps at SS and 27.0 ps at FF.
- SLVT share: tile 1.0% (269 of 26,212 cells), fabric top 12.0% (3,528 of
  29,390).
- Scan shift: 4 chains over 1,248 cycles in the tile, 36 over 3,017 in the
  fabric, each chain's scan_out repeating its scan_in after its length.
- Four-state simulation of both levels.
- Fabric power with the tiles flat: 88.01 mW at the virus and 76.54 mW at
  the sustained workload at 1176 ps, 102.32 and 88.83 mW at 1000 ps; each
  placed tile 8.65 to 8.77 mW in the virus at 850 MHz.
- IR drop at 1.25 times virus power at every placed tile: at 850 MHz VDD
  1.931% at u_tile4 and VSS 1.764% at u_tile7; at 1.0 GHz VDD 2.257% at
  u_tile4 and VSS 2.064% at u_tile7; the top's own cells at most 1.064% and
  1.246% (VDD, local stages).
- The hand-off written and read back, its manifest of 26 files.

Release runs
============

``signoff run --release`` at 73208cd, in this run's folder, each level with
a folder of its own (``--out build/release/LEVEL``), four side by side on
3, 3, 4 and 4 cores:

::

   SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS tile_1ghz: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS fabric_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

These are release-tile-7, release-tile_1ghz-3, release-fabric-8 and
release-fabric_1ghz-4. They started at 16:35 UTC; the tile's two ended
after 14 and 15 minutes, the fabric's after 50 and 51 (beside a trial
build of the tile from 16:45 on).
