=========================
Fabric hold at its cause
=========================

The review of release 1.0 asked that flat hold at FF be kept with margin
and fixed at its cause, by clock arrival rather than blanket delay cells.
This record reads where the delay cells of release 1.1's first layout are and
why, and gives the trials of a build that removes half of them at the
cause, the option ``FABRIC_HOLD_AT_CAUSE = 1``. Its first ``make signoff``
did not run to the end (below); a second made it the layout of record
(fabric-route-13).

Where the delay cells are
=========================

Read from the final netlists of release 1.1's first layout (fabric-route-11,
tile-route-19) by following each delay cell's output to its loads, and
timed in our flat timing at FF func with a slack read through each cell.

The fabric top holds 4,068 delay cells (3,873 HB4xp67 from the flow's hold
repair, 195 HB1xp67 from the repair on the short branch), 13% of its 30,547
cells:

.. list-table::
   :header-rows: 1

   * - The cell drives
     - Cells
   * - a scan input (SI) only
     - 2,101
   * - logic
     - 1,074
   * - a register's D pin
     - 647
   * - another delay cell
     - 230
   * - mixed
     - 16

Of the scan inputs behind delay cells, 1,606 are steps between two flops on
the same clock net (a clock leaf or a clock gate's output), 500 between
flops on different leaves, and 2 from a scan port. Flat at FF the hold
slack through every one of the 4,068 cells lies between 9.1 and 100 ps
(4,053 below 80 ps), so every cell that repair put in is held to its
margin or beyond.

- A scan step between two flops of one leaf has about 14.8 ps of hold by
  itself in the flow's timing at FF: the clock-to-output time against the
  hold time and the 10 ps of uncertainty, with the common path's
  pessimism removed up to the leaf. The fabric's hold margin was 15 ps, so
  the repair gave nearly every such step an HB4xp67 of 45 ps
  (``hold7393`` between two words of a bridge FIFO: +59.7 ps in the flow
  with the cell, +14.8 ps without). The cause is the margin, not the
  clock.
- A step between two leaves carries their skew. The chains were ordered
  leaf by leaf, with the leaves in the order of their mean position along
  the old chain, so a step went from an early leaf to a late one about as
  often as the other way, and the late-capture steps took the 500 cells.
  The cause is the clock arrival.
- A port input carries the OCV derates of the whole clock insertion (the
  input delay counts from the tree's mean arrival, with no common path to
  credit): ``local5_in_flit[47]`` into local stage 5 has three delay cells
  and reads +84.4 ps of hold flat at FF. The same three cells are the 330
  ps that make it the worst flat setup path at 1.0 ns (+2.3 ps).

The tile holds 485 delay cells: 224 on scan inputs (all steps between
different leaves), 220 on logic, 21 on other delay cells and 20 on D pins.
The worst flat hold of the fabric, +5.3 ps at FF, is such a step inside
tile 1, from ``g_input[3]``'s flit register (clock at 326.9 ps) to
``g_output[1]``'s ``out_flit[12]`` (383.5 ps, 36.1 ps of common-path
pessimism back): the capture leaf is the later one.

The build
=========

``FABRIC_HOLD_AT_CAUSE = 1`` (``flow/fabric/config.mk``) changes four
things in the fabric's 1.0 GHz build:

1. The chains visit their leaves from the latest clock arrival to the
   earliest (``SCAN_ORDER_BY_ARRIVAL``, ``flow/scripts/scan_restitch.tcl``),
   so that a step between leaves launches on the later edge. Scan shift runs
   at 100 MHz, so the longer steps' setup has room.
2. Hold is repaired to 10 ps instead of 15, below a same-leaf step's 14.8
   ps.
3. Paths out of the tiles keep their margin by an early derate of 0.87 on
   the tiles' arcs, in the flow only (``flow/fabric/tile_output_margin.tcl``):
   flat timing read the path from ``u_tile7/local_out_flit[18]`` into local
   stage 7 12.8 ps below the flow's view of it through the tile's Liberty
   view.
4. The tiles' clock pins keep the SDC's 10 ps of hold uncertainty in the
   flow (``FABRIC_TILE_PIN_HOLD``). The flow's setup margin on the tiles'
   inputs is a pin uncertainty, and a pin's uncertainty replaces the
   clock's for hold too: in fabric-route-11's build the flow timed
   hold into the tiles with none. Sign-off reads the SDC alone, so the
   sign-off of fabric-route-11 is not touched by this; flat timing reads
   the class into the tiles at +8.5 ps at FF.

With the option off, the fabric's build is that of fabric-route-11:
from fabric-route-11's placement on 8 threads, bbdfd9d's scripts wrote the
same global-route database as fabric-route-11's (equal SHA-1 of
``5_1_grt.odb``).

Global-route trials
===================

Each trial ran the fabric's clock tree and global route from
fabric-route-11's placement on 3 or 4 threads, and was timed flat with the
global route's parasitics and tile-route-19's netlist and SPEF, at SS func
(setup) and FF func (hold), by ``flow/scripts/flat_timing.tcl``. The first
row is fabric-route-11's own global route (fabric-grt-reset-5). The trials
ran with the scripts that commit bbdfd9d holds and the variables given.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Delay cells; scan inputs behind one
     - Flat setup at 1.0 ns
     - Top's worst hold class at FF
   * - fabric-grt-reset-5
     - fabric-route-11's build
     - 4,066; 2,108
     - +6.1 ps
     - +2.5 ps (out of the tiles)
   * - fabric-grt-hold-1
     - 1 (``SCAN_ORDER_BY_ARRIVAL=1``)
     - 3,768; 1,861 (1,607 same leaf, 253 between leaves)
     - +8.6 ps
     - +2.6 ps (out of the tiles)
   * - fabric-grt-hold-2
     - 1 and 2 (``HOLD_SLACK_MARGIN=10``)
     - 1,684; 115
     - +9.7 ps
     - \-2.4 ps (out of tile 7)
   * - fabric-grt-hold-3
     - 1 to 4 (``FABRIC_HOLD_AT_CAUSE=1``)
     - 2,127; 116
     - +13.3 ps (a local stage's clock-gate enable)
     - +8.4 ps (a local input); out of the tiles +11.7 ps

The order by arrival costs wire: scan steps now cross between leaves that
lie apart. Global route read 328,587 um of wire in fabric-grt-hold-1
against 289,342 um (13% more), with no overflow in any trial.

In fabric-grt-hold-3 the flat worst hold at FF stays +5.3 ps, inside tile 1,
since the tile is the same. The top's scan steps read +10.0 ps at worst
(the new margin), into the tiles +24.7 ps, tile to tile +39.9 ps. Flat
clock skew is about the same (clk 76.9 ps at SS with global-route
parasitics, against 78.9 ps for fabric-route-11's global route).

The same order in the tile (tile-grt-hold-1, the tile's clock tree and
global route from tile-route-19's placement with
``SCAN_ORDER_BY_ARRIVAL=1``) gave 368 delay cells against 484, 111 on scan
inputs against 222, 254,284 um of wire against 247,590 (routing usage
51.4% against 49.6%), setup at SS +33.3 ps against +35.6 ps and hold at FF
+8.0 ps against +7.7 ps (the tile alone, with its global route's
parasitics). The remaining scan cells there are steps between leaves of
different branches of the tree, where the OCV derates on the branches'
uncommon part outweigh the skew. Since the fabric is built on the tile's
committed views, a new tile means new views first, and the tile keeps its
order in this build.

Routed trial
============

fabric-grt-hold-3's database was then routed and put through the fabric's
ECO with the same option, after the scripts had landed at bbdfd9d
(fabric-route-hold-1): detailed routing reached zero violations in 7 passes
(10,761, 1,132, 568, 14, 1, 1, 0) in 51 minutes on 8 threads, beside CI. The
ECO printed::

   eco: 16 supply pins of dont_touch cells connected
   eco: 3 drivers of nets over 272 ps to SLVT: scan_out[22] (output1782, 273 ps), scan_out[29] (output1789, 281 ps), net3734 (place3735, 298 ps); kept: _01479_ (SDFHx1_ASAP7_75t_L, 290 ps)
   eco: routed setup WNS 29.4 ps, TNS 0.0 ps, hold WNS -1.4 ps (floor 5.0 ps), 0 slew misses
   eco: 10 delay cells
   eco: after the repair setup WNS 29.4 ps, TNS 0.0 ps, hold WNS 5.1 ps

(fabric-route-11's ECO: setup +22.8 ps, hold +2.1 ps before its 2 delay
cells). The routed database was extracted with the platform's RCX rules
and timed flat with tile-route-19's netlist and SPEF, without the final
stage, the sign-off command or the other own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - fabric-route-hold-1
     - fabric-route-11
   * - delay cells in the top (scan inputs behind one)
     - 2,137 (120)
     - 4,068 (2,108)
   * - flat setup at SS func, 1.0 ns
     - +9.8 ps (``local4_peer_ready`` into local stage 4)
     - +2.3 ps (``local5_in_flit[47]``)
   * - flat hold at FF func
     - +5.0 ps (link input into a bridge, at the ECO's floor)
     - +5.3 ps (inside tile 1)
   * - hold by class at FF: into the tiles, out of the tiles, top scan steps
     - +10.2, +19.0, +5.1 (bridges) and +7.4 ps (local stages)
     - +8.5, +11.1, +5.7 and +6.5 ps
   * - flat clock skew, clk at SS and FF
     - 80.8 and 59.6 ps
     - 83.1 and 59.5 ps

So at the routed stage the build halves the top's delay cells and gains
7.5 ps of flat setup at 1.0 ns, and flat hold stays at the repair's floor
of about 5 ps, now on a link input instead of inside a tile (the tile's own
+5.3 ps step is still there). The trial had no final stage and no sign-off
run; fabric-route-13 (below) is the same build carried to the end.

make signoff of the build
=========================

A first ``make signoff SIGNOFF_RECORD=--record`` of the build (the same
scripts with the option on by default) started at 09:55 UTC on 23
December, beside the record run of 6e1069b, which was then finishing its
layouts. At about 10:18, with the build's two detailed routers (15.4 and
10.6 GB) and the other run's sign-off on the machine (47 GB), the
out-of-memory killer stopped both routers, and the run ended after 25
minutes. It was started again alone at 11:36 and stopped at 11:38, since it
could not end, with its release runs, before that work had to land.

Commit 790e5c1 then made the build the default at 1000 ps, and its ``make
signoff`` ran alone on the machine from a clean clone: 129 minutes,
tile-route-21 (the tile of record, unchanged) and fabric-route-13, all four
levels SIGNOFF PASS and every own check passing, with the flat figures of
fabric-route-hold-1 above (run record "make signoff of the fabric built
with hold at its cause"). It is the layout of record from 73208cd on.

The tile's chains in arrival order
==================================

tile-route-hold-1 is the tile's whole flow at 73208cd with
``SCAN_ORDER_BY_ARRIVAL=1`` on 7 threads, as ``make signoff`` runs it, in a
clean clone of its own beside the release runs. It routed in 7 passes
(10,688, 1,943, 1,411, 31, 5, 5, 0 violations), and its ECO ended at setup
+8.6 ps and hold +5.4 ps at 1.0 GHz, with 15 slew misses by its own
extraction: its Vt swap after the routes gave 9 drivers their SLVT twins
and kept two, one of them already an SLVT BUFx8 (net4011, 308 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-hold-1
     - tile-route-21 (of record)
   * - delay cells (on scan inputs)
     - 368 (111)
     - 485 (224)
   * - setup at 1.0 GHz, hold at FF, by sign-off's timing
     - \+8.6 ps, +5.4 ps
     - \+10.2 ps, +5.3 ps
   * - slew over the 0.32 ns limit
     - 14 pins at SS, 15 at FF (0.3467 ns at SS on ``_35407_/B1``)
     - none
   * - flat with fabric-route-13 at 1.0 ns: setup at SS, hold at FF
     - \+6.3 ps, +5.0 ps
     - \+9.8 ps, +5.0 ps

The tile figures are from ``signoff run signoff/tile_1ghz.toml --only
slack,electrical,clocks`` (slack and clocks pass, electrical fails; a run
with ``--only`` is no sign-off), and the flat ones from ``make
flat-timing`` with that tile's netlist and SPEF and fabric-route-13, which
was built on the committed views of the tile of record; both modes passed
at both corners. So the order by arrival halves the tile's delay cells on
scan inputs, but moves the tile's own hold by 0.1 ps, costs 1.6 ps of
setup at 1.0 GHz and puts 14 pins over the slew limit, and the flat hold
stays at the link input's +5.0 ps. It is not taken into the layout of
record.

Open
====

- The tile's chains in the order by arrival: tile-route-hold-1 (above)
  needs its slew miss mended before it can be judged at sign-off, and then
  new committed views and a new build of the fabric; an order that also
  keeps steps within one branch of the tree is not tried. The tile's own
  worst hold (+5.3 ps, a step from an earlier leaf to a later one inside
  tile 1) is not moved by the fabric's build.
