===========================================================
make signoff of the layout of record from a clean checkout
===========================================================

The layout of record (tile-route-19 and fabric-route-11) had come from two
``make signoff`` runs in one folder, the second running the fabric's ECO and
final stages again from the first run's routed database (run record "make
signoff with the reset into the tiles mended"). This run builds it in one
go: ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
6e1069b, whose build inputs are those of 9e66923 and of the release commit
14fcf6f (the commits between them change records and documents only).

The run started at 08:44 UTC on 23 December and ended after 133 minutes
without an error from make. For its first 70 minutes it shared the machine with
global-route trials (run record "Fabric hold at its cause"); for part of its
sign-off phase, with a second ``make signoff`` whose detailed routes the
out-of-memory killer stopped (same record).

Layout
======

The tile's detailed routing took 7 passes (10,505, 1,815, 1,413, 26, 2, 2,
0 violations) in 57 minutes on 7 threads, and its ECO printed the same lines
as tile-route-19's (one net's far loads split, setup +10.4 ps after the
setup and hold repair, +10.5 ps after the Vt swaps on the routed repair,
hold +5.3 ps, no slew miss). The fabric's took 12 passes (9,978, 1,030, 468,
11, 2, 2, 1, 1, 1, 1, 1, 0) in 57 minutes on 8 threads, and its ECO
connected the 16 supply pins of the reset drivers, gave the same 3 drivers
their SLVT twins and put the same 2 delay cells in for hold (hold 2.1 to
5.7 ps by its extraction), the same lines as fabric-route-11's ECO.

Both final databases equal those of the layout of record, compared by
SHA-1 with the second run's folder of the earlier record:

.. list-table::
   :header-rows: 1

   * - File
     - this run
     - layout of record
   * - tile ``6_final.odb``
     - 906fcbb8bbdf
     - 906fcbb8bbdf
   * - fabric ``6_final.odb``
     - 7a9ff2801018
     - 7a9ff2801018
   * - fabric ``6_final.v``
     - 4ca6944f810c
     - 4ca6944f810c

(first 12 hex digits). The GDS files differ in their bytes (the streams
carry their write time). So tile-route-20 is tile-route-19 and
fabric-route-12 is fabric-route-11, and their pictures are
``runs/tile_route_18.png`` and ``runs/fabric_route_11.png``.

Sign-off
========

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fabric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fabric_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are signoff-tile-13, signoff-tile_1ghz-6, signoff-fabric-12 and
signoff-fabric_1ghz-6. The record step wrote their figures to
``runs/signoff.csv``, and the file came out equal to the committed one (no
change in git), so every recorded figure repeats: setup +79.9 ps (tile),
+10.2 ps (tile_1ghz), +27.5 ps (fabric, link_clk), +22.6 ps (fabric_1ghz,
clk); hold +5.3 ps (tile) and +5.7 ps (fabric); 10.29, 12.03, 100.23 and
116.75 mW. ``make ir-report`` on this run's reports wrote IR tables that
differ from the committed ones only in the commit and the run names.

Own checks
==========

Every own check passed with the figures of the earlier record: flat timing
at 1000 ps setup +2.3 ps at SS func and hold +5.3 ps at FF (the session
summaries and skew lines of the four sessions at 1000 ps and the SS func
session at 1176 ps are byte-equal to the earlier record's), flat clock skew
83.1 and 59.5 ps (clk), 37.6 and 33.3 ps (link_clk); tile clock skew 35.1
and 27.0 ps; SLVT 1.0% of the tile's cells (269 of 26,212) and 11.6% of
the fabric top's (3,535 of 30,547); scan shift of 4 and 36 chains over 1,248 and 3,017 cycles;
four-state simulation of both levels; fabric power with the tiles flat
87.62 and 76.31 mW at 1176 ps, 101.86 and 88.57 mW at 1000 ps; IR drop at
every placed tile at both grades passing (at 850 MHz VDD 1.927% at
u_tile4, VSS 1.762% at u_tile7); the hand-off written, read back,
and its manifest of 26 files.

Release runs
============

The release runs of 14fcf6f (release-tile-6, release-tile_1ghz-2,
release-fabric-7, release-fabric_1ghz-3, all SIGNOFF PASS) judged these same
databases, and were not run again.

Later
=====

From commit 73208cd on, the layout of record has the fabric built with hold
at its cause (fabric-route-13) on the same tile; run record "make signoff
of the fabric built with hold at its cause".
