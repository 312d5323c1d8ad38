====================================
First full sign-off run of the tile
====================================

``signoff run signoff/tile.toml -j 12 --record`` ran twice on the routed tile
of tile-route-5 (`Tile routing: cell padding and M2 <tile_route_3.rst>`_),
whose detailed routing stopped after its first pass. The first run took 14.5
minutes, the second 11.1.

Bench on the netlist
====================

The first run failed gatesim on every test and could not compute power, with
the same line from the bench:

::

   BENCH FAIL scan_out is 1010 (test workload, cycle 1, phase 0, phase cycle 0)

The tile bench required ``scan_out`` to be low, which only the RTL does: the
interface specifies that the chains drive it after scan insertion. The bench
now requires it to be known after reset, and the second run (commit 5bfe23b)
passed gatesim (20 of 20) and computed power. A mutant that flips the RTL's
tie of ``scan_out`` would now go unnoticed; the draws of this run did not
pick it (30 of 30 and 20 of 20 caught).

Results of the second run
=========================

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 100% lines and branches, mutants 30/30 and 20/20
   * - size, structure, equiv, rtl, crossings
     - pass
     - 25,995 cells at synthesis
   * - placement, grid, parasitics, corners
     - pass
     - 3,964.4 um2 of cells on 6,556.6 um2 of core
   * - power, ir
     - pass
     - 9.42 mW at SS on test=workload; VDD 0.414% (2.61 mV at
       ``_32544_``, 81.54, 20.79 um), VSS 0.440% (2.77 mV at a clock buffer,
       81.22, 30.24 um), limit 0.64%
   * - sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -18.2 ps at SS in func (13 endpoints, rst_n to output
       registers); hold +5.0 ps at FF
   * - clocks
     - fail
     - skew 34.9 ps, port skew 21.2 ps; clock pin slew 66.2 ps at TT against
       60 ps on 6 pins
   * - electrical
     - fail
     - slew up to 0.343 ns against 0.32 ns, 30 pins at FF
   * - routing
     - fail
     - 8,051 router markers (3,780 M2 end-of-line keep-out), 1,046 shorts,
       no opens
   * - drc
     - fail
     - 368 markers outside the stock rules (M4 bends and spacing, V4
       spacing), 18,073 in rules that stock blocks break too
   * - lvs
     - fail
     - 480 shorts in the traced GDS

Every failure but the clock slew follows from the unfinished routing, and
the routing, DRC and LVS items are listed in signoff/pending with these
figures. The timing and slew figures rest on parasitics of a routing with
shorts and are taken as estimates. ``make tile-clock-check`` read 38.7 ps of
skew at SS and 36.4 ps at FF on the same database (limit 80 ps), and failed
as it should when its limit was set to 10 ps. The SLVT share of the routed
netlist is 0.5% (140 of 28,338 cells, ``tests/vt/slvt_share.py``, which
failed on a two-cell netlist with one SLVT cell). ``make scan-tile`` shifted
all four chains of the routed netlist (991 to 992 flops).

The static drop is the tile's own, fed at its M6 pins, at its own workload
power, and it is the run that design review item R10 asks for: the worst
instances lie at the east edge, in and just above the lower M6 band (y = 20.8
and 30.2 um, band 14.6 to 28.1 um), where M5 alone carries the current up. At 1.25 times that power it is 0.52% (VDD) and 0.55% (VSS) against the
tile's share of 0.8%. The fabric's part has not been run.

The per-tile IR script (``tests/ir/ir_per_tile.py``) read this run's voltage
files without error, and failed as it should when the tile's folder was given
in place of the fabric's, since that holds none of the eight tile instances.
It has not run on a fabric.

Third run, with the pending list
================================

The same command ran again at commit 8555add on the same routed tile (-j 6,
about 16 minutes), after the tile's misses had gone into signoff/pending. Its
verdict is SIGNOFF OPEN: 21 checks pass, and routing, drc, lvs, slack, clocks
and electrical fail with the figures of their pending rows. The figures are
those of the second run (setup -18.2 ps, hold +5.0 ps at FF, 13 endpoints),
except that the slew list now counts 26 pins at SS and 9 at TT. The fabric's
levels check reads this verdict, so it no longer fails on the tile.
