===================================================================
make signoff with the local stage mended and scan_en timed in shift
===================================================================

Two changes reach the fabric's layout. The local stage now loads a register
toward a side only while that side's direction is up (3b841b1), so a cluster
that lowers ``ready`` sees no flit or credit pulse from the next cycle on. The
shift SDC leaves ``scan_en`` free as a ``clk`` input with the 4.0 ns budget,
and the flow times it as the shift mode does, ten cycles of ``clk`` for setup
and hold on the launch edge (``scan_enable_hold.tcl``, 076d5b8). The tile is
unchanged.

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of 076d5b8,
from 02:21 UTC on 24 December, for 157 minutes. It was not alone on the
machine: a fabric mutant draw and short timing analyses ran beside it. Both
levels were built, the tile levels passed, and two failures followed, each
in a check rather than in the layout:

- ``signoff-fabric`` and ``signoff-fabric_1ghz`` failed ``crossings`` on 8
  paths from the bridges' reset leaves into the other half's reset
  synchronizer, unlisted in ``shift``. With ``scan_en`` free in shift these
  functional paths exist there too; the listing had them in ``func`` only.
- Flat timing at 1.0 ns read -17.5 ps at SS on a local input
  (``local4_in_flit[31]`` into local stage 4's holding register), where
  sign-off read +14.9 ps. In its flat session ``at_mean_arrival`` took the
  mean over every register, the tiles' included, so it counted the port
  budgets from a register 32.6 ps later than the one sign-off and the
  specification use.

Commit bf55ab2 lists the reset-leaf crossings in ``shift`` as well and has
flat timing read the SDC as written with the tiles as their Liberty views, so
that the reference register is sign-off's. On the same databases, in the same
clone pulled to bf55ab2, both fabric levels were run again with
``--record``, then flat timing, the checks on the sign-off runs, the hand-off
and the picture. Nothing a build reads changed between the two commits.

Layout
======

The tile's detailed routing took 7 passes (10,505, 1,815, 1,413, 26, 2, 2, 0
violations) in 64 minutes on 7 threads, and its ``6_final.odb`` equals
tile-route-19's by SHA-1 (906fcbb8bbdf), so tile-route-22 is tile-route-19
and the committed tile views stand.

The fabric's detailed routing took 5 passes (10,528, 1,259, 434, 6, 0) in 60
minutes on 8 threads. Its ECO connected the 16 supply pins of the reset
drivers, gave one driver near the slew limit its SLVT twin (351 ps before)
and put 53 delay cells in for hold, which its own extraction read at -2.6 ps
at worst before and +5.1 ps after; setup +14.8 ps in the flow's view, which
carries 90 ps of margin on the tiles' clock pins. The top holds 29,340 cells
(29,390 in fabric-route-13), 2,176 of them delay cells (2,137), and 11.7% SLVT
(3,424 cells). The path from ``scan_en`` passes one delay cell at its root, and sign-off
in ``shift`` reads ``scan_en`` at +4,877.8 ps of setup at SS (a clock gate of
local stage 7) and +22.9 ps of hold at FF (``u_local_stage0.hold_count_q[3]``),
over its 9,474 endpoints. The layout picture is ``runs/fabric_route_14.png``.

Sign-off
========

::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS fabric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fabric_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are signoff-tile-15 and signoff-tile_1ghz-8 (076d5b8) and
signoff-fabric-14 and signoff-fabric_1ghz-8 (bf55ab2). The fabric's figures
against fabric-route-13's:

.. list-table::
   :header-rows: 1

   * - Figure
     - fabric-route-13
     - fabric-route-14
   * - setup at 850 MHz (SS)
     - +31.8 ps
     - +27.9 ps (``row0_east_in_valid``, link_clk)
   * - setup at 1.0 GHz (SS)
     - +28.8 ps
     - +14.9 ps (``local4_in_flit[31]``)
   * - hold (FF, ``func`` and ``shift``)
     - +5.0 ps
     - +4.6 ps (``local5_peer_ready``)
   * - timed endpoints
     - 51,858
     - 61,332
   * - exceptions
     - 17
     - 16
   * - power at the virus, 850 MHz and 1.0 GHz
     - 100.69 and 117.29 mW
     - 100.69 and 117.26 mW
   * - top's IR drop, 850 MHz and 1.0 GHz
     - 1.147% and 1.340%
     - 1.146% and 1.339%
   * - routed wire
     - 266,241 um
     - 261,000 um
   * - cell area
     - 5,773.9 um2
     - 5,772.9 um2

Shift now times the registers behind clock gates and both inputs of every
scan mux, since ``scan_en`` is no longer held at 1, which adds 9,474
endpoints. The exception that goes is the case analysis on ``scan_en``.

Own checks
==========

Flat timing with the corrected reference (bf55ab2), every tile by its routed
netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz
     - 1.0 GHz
   * - setup at SS, ``func``
     - +27.9 ps (``row0_east_in_valid``)
     - +15.1 ps (``local4_in_flit[31]``)
   * - hold at FF, ``func`` and ``shift``
     - +4.6 ps (``local5_peer_ready``)
     - the same
   * - reset into the tiles at SS
     - \-
     - +39.9 ps
   * - skew at SS and FF, ``clk``
     - 84.9 and 58.8 ps
     - the same
   * - skew at SS and FF, ``link_clk``
     - 63.0 and 43.6 ps
     - the same

Flat power at the virus 88.09 mW at 850 MHz and 102.38 mW at 1.0 GHz, at the
sustained workload 76.65 and 88.94 mW. Per-tile IR drop at 1.25 times the
virus (``make ir-tiles``): VDD 1.930% at 850 MHz and 2.256% at 1.0 GHz, both
at ``u_tile4``, against 3%. Scan shift of all 36 chains, four-state
simulation, the tile's clock check and the SLVT share passed, and the port
toggle report (a comparison, with no verdict) was written again. The hand-off was written again from the runs at bf55ab2 and read
back.

Not checked: the fabric's delay cells were not sorted by their loads as in
the record of fabric-route-13, and no second clean build confirms that
bf55ab2 rebuilds the same databases (no file that a build reads differs from
076d5b8).
