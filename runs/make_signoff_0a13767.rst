===============================================================
make signoff at both speed grades, and the release 1.1 runs
===============================================================

This is the run of record of release 1.1. It has three parts, all in one
folder cloned from the repository:

1. ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
   0a13767, the first run of all four levels (``tile``, ``tile_1ghz``,
   ``fabric``, ``fabric_1ghz``). It built both levels from the RTL to GDS and
   found two faults of our own, one in the flat timing check and one in the
   fabric's sign-off configuration.
2. The fixes (commits f35a532 and 6503886), then ``make signoff
   SIGNOFF_RECORD=--record`` again in the same folder at 6503886. Every
   build stage was up to date (``tile-final: 6_final is up to date``,
   ``fabric-final: 6_final is up to date``, no flow stage ran), so it ran the
   sign-off command on the four levels, our own checks at both grades and the
   hand-off on the layouts of part 1.
3. ``signoff run --release`` on ``tile`` and ``fabric`` at the release
   commit, which adds the renewed ``runs/signoff.csv`` to 6503886 (see
   Release runs).

The build of record is at 1176 ps, as in release 1.0. The 1.0 GHz levels
judge the same layout at 1.000 ns, where it is not closed: they are OPEN,
with their misses on the pending list.

The layouts are tile-route-13 and fabric-route-8. The sign-off runs of part 1
are signoff-tile-8, signoff-tile_1ghz-1, signoff-fabric-7 and
signoff-fabric_1ghz-1; those of part 2 are signoff-tile-9,
signoff-tile_1ghz-2, signoff-fabric-8 and signoff-fabric_1ghz-2.

The machine was not left to the run alone: the 1.0 GHz tile builds of
attempts 2 and 3 (Speed grade 1.0 GHz: re-timing and global-route trials)
ran beside it at a lower priority, on 4 to 7 threads.

Part 1: make signoff at 0a13767
===============================

It started at 15:47 UTC and ended after 147 minutes (``make signoff: 147
minutes``, exit status 2 from make, since steps failed). Seconds per stage
from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Fabric
   * - synthesis (1_1 to 1_synth)
     - 49
     - 37
   * - floorplan, taps, grid (2_1 to 2_4)
     - 31
     - 40
   * - placement (3_1 to 3_5)
     - 125
     - 110
   * - clock tree (4_1)
     - 73
     - 130
   * - global route (5_1)
     - 98
     - 211
   * - detailed route (5_2)
     - 4,170 (7 passes to 0 violations)
     - 4,099 (7 passes to 0 violations)
   * - fill, merge, final report (5_3, 6_1, 6_report)
     - 118
     - 237

Both final layouts were written 1 h 26 min after the start (tile GDS 17:09,
fabric GDS 17:13). The ECO stages did what they did in release 1.0: the tile's
repaired 20 slew misses on 4 nets (setup +11.5 ps, hold +5.2 ps at FF), the
fabric's put in 16 delay cells for hold (setup +37.1 ps, hold +5.9 ps). Every
sign-off figure of the 850 MHz levels below equals release 1.0's
(signoff-tile-6, signoff-fabric-5).

What failed, and why:

- ``fabric`` failed its levels check: ``build/signoff/tile_1ghz/report.json
  says FAIL``. Its ``[[macro]]`` named no tile run, so the check took the
  newest tile run on the same GDS, which make signoff now makes at 1.0 GHz
  after the 850 MHz one. The fabric's power was then summed with the 1.0 GHz
  tile power (113.79 mW against 99.89 mW). Fixed in 6503886: the fabric
  level names ``build/signoff/tile/report.json``, as ``fabric_1ghz`` names
  the tile's 1.0 GHz run.
- ``tile_1ghz`` and ``fabric_1ghz`` failed on pending rows under which
  nothing failed any more (``tile_1ghz:electrical``, ``tile_1ghz:record``,
  ``fabric_1ghz:record``): the rows had been written for the 1.0 GHz build of
  attempt 1, and the layout of record has no slew miss and was now recorded.
  6503886 removes them and words the slack rows for the layout of record.
- Flat timing at SS in mode func failed at both grades on a clock skew of
  626.6 ps. After the path-class queries (``find_timing_paths`` with
  ``-from``, ``-to`` and ``-through``), the 2,304 registers behind clock gates
  that the fabric holds shut read a clock arrival of 0 instead of none, and
  the spread took them in. Fixed in f35a532 by reading the clock arrivals
  before the path classes; on the same layouts the check then read 80.4 ps
  and passed at 1176 ps. The same commit makes the tile-to-tile class end at
  the tiles' registers, since two ``-through`` lists on one net matched no
  path.

Part 2: sign-off, checks and hand-off at 6503886
================================================

Verdicts, from the last line of each run:

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF OPEN tile_1ghz (not signed off): 26 passed; open: slack; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fabric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN fabric_1ghz (not signed off): 26 passed; open: slack, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. Main
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile
     - tile_1ghz
     - fabric
     - fabric_1ghz
   * - setup at SS
     - +11.5 ps
     - -164.5 ps (open)
     - +37.3 ps
     - -112.9 ps (open)
   * - hold at FF
     - +5.2 ps
     - +5.2 ps
     - +6.2 ps
     - +6.2 ps
   * - power at the virus
     - 10.24 mW
     - 11.98 mW
     - 99.89 mW
     - 116.36 mW
   * - static IR drop
     - 0.416%
     - 0.488%
     - 1.139%
     - 1.331%
   * - clock skew
     - 22.3 ps
     - 22.3 ps
     - 76.5 ps
     - 76.5 ps

The tile's 1.0 GHz setup miss is the table write (``g_input[2]``'s
configuration-order register into entry 14's clock-gate enable), and
``tile_1ghz`` also reads its feedthrough outputs 11.5 ps short
(``east_ready`` to ``south_ready``), both under the slack row. The fabric's
is a local input (``local0_in_vc`` into a local stage register). The tile's
router throughput at 1.0 GHz is 240.0 Gb/s (``bench_router_gbps`` 204 at a
period of 1.0 ns); that goal passes.

Our own checks (layout checks beside the sign-off runs, then the checks on
the sign-off runs, then the hand-off):

- Flat timing, 1176 ps: setup +15.4 ps at SS func, hold +28.2 ps at SS and
  +3.6 ps at FF in both modes; clk skew 80.4 ps at SS and 59.4 ps at FF,
  link_clk 54.4 and 41.4 ps. All four sessions pass.
- Flat timing, 1000 ps: SS func fails on setup (-160.6 ps, the local inputs
  -139.1 ps and the reset from the top's leaves into the tiles -144.1 ps);
  SS shift and both FF sessions pass. Tile to tile through the channel:
  +60.1 ps.
- Scan shift: the tile's 4 chains over 1,248 cycles and the fabric's 36 over
  3,017 cycles. Tile clock skew 27.3 ps at SS and 23.2 ps at FF. SLVT: tile
  0.4% (116 of 26,040), fabric top 11.7% (3,522 of 30,179). Four-state
  simulation passes.
- Fabric power with the tiles flat (virus, sustained): 87.34 and 76.07 mW at
  1176 ps, 101.55 and 88.29 mW at 1000 ps.
- IR drop at 1.25 times power at every placed tile, and port toggle rates, at
  both grades (doc/ir_drop.rst gives the tables).
- Hand-off: the views, with the SDC of each mode at each grade, read back,
  and a manifest of 26 files.

Part 2 ended with exit status 2 from make, because flat timing at 1000 ps
fails; the 1.0 GHz grade is open.

Release runs
============

Commit f9d54bd adds this run's ``runs/signoff.csv`` to 6503886 and is the
release commit of release 1.1. In the same folder, at f9d54bd, with the
build unchanged:

::

   signoff run signoff/tile.toml --release -j 6     SIGNOFF PASS tile: 28 passed (release-tile-4)
   signoff run signoff/fabric.toml --release -j 8   SIGNOFF PASS fabric: 29 passed (release-fabric-4)

Both passed at the first attempt; the record check now compares every main
figure with the committed file. The 1.0 GHz levels are open, so they have no
release run.

What was not done
=================

A third ``make signoff`` from a clean checkout of the release commit was not
run, for lack of time: the release commit differs from 0a13767 in the flat
timing script, the fabric's sign-off configuration, the pending list and the
record, none of which a build stage reads, and part 2 showed every stage up
to date.
