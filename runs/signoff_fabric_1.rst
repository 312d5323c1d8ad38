======================================
First full sign-off run of the fabric
======================================

``signoff run signoff/fabric.toml -j 10 --record`` ran on the routed fabric of
fabric-route-3 (`Fabric routing on the routed tile's views
<fabric_route_3.rst>`_, commit b320ec9 for the layout, 32f28a5 for the
configuration), whose detailed routing stopped after three passes with 530
violations. The tiles are the routed tile of tile-route-5, as views (LEF,
Liberty at SS and FF, typical view from its database) for timing and as GDS
inside the fabric's GDS. The run took 64.6 minutes beside other runs, 40 of them in drc.
A first start was stopped after a minute and restarted, because the picture
target had streamed the GDS again under it.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - bench 16 of 16, gatesim 24 of 24, mutants 2 of 2 items, with two
       survivors listed below
   * - size, structure, equiv, rtl, crossings, macros
     - pass
     - equivalence with scan_en = 0; crossings as listed in signoff/fabric.toml
   * - placement, grid, parasitics, corners
     - pass
     -
   * - power
     - pass
     - each tile counts with the 9.42 mW of its own run
   * - sdc, constrained, exceptions, clocks
     - pass
     - rst_n, link_rst_n and scan_en are timed by their 1.0 ns bound alone
   * - slack
     - fail
     - setup +6.6 ps at SS (func), timed through the tile's Liberty views;
       hold -4.5 ps at FF in func and shift on 2 of 20,330 endpoints, the
       scan inputs of ``clk_rst_n_root_q``
   * - electrical
     - fail
     - slew 0.352 ns against 0.32 ns at SS on 3 input buffer pins
   * - ir
     - fail
     - VDD 4.027% against the top's 1.76% (25.4 mV at ``delaybuf_44_clk``,
       165.8, 95.9 um, a clock delay buffer in the middle channel); VSS
       passes
   * - routing
     - fail
     - V3 cut spacing 84, M3 spacing 104, V4 cut spacing 43, M1 spacing 27,
       M4 spacing 21 and other end-of-line and cut rules
   * - lvs
     - fail
     - 3 shorts: VDD to VSS to ``_03192_`` to ``_04095_``, ``_03039_`` to
       ``_08449_``, ``_02597_`` to ``_13189_``
   * - drc
     - fail
     - 347 markers outside the stock rules in 180 of the die's 900 windows:
       M4 bends 112, M4 spacing 83 and 77, V4 spacing 55, M5 spacing 10, V5
       spacing 5, M6 spacing 2, V3 spacing 3
   * - levels
     - fail
     - the tile's own run (build/signoff/tile, tile-route-5) says FAIL
   * - verdict
     - SIGNOFF FAIL
     - 21 passed; failed routing, ir, drc, lvs, slack, electrical, levels.
       The fabric's rows in signoff/pending were written during this run,
       from its lines, and were not read by it.

Every miss is in signoff/pending with its figure.

Two mutants survived the fabric's draw, within the check's bar, and have no
better test yet:

::

   survivor 15 (all): rtl/input_port.sv:285: u_tile2.g_input[0].u_input_port.g_vc[0].owed_q[2] stuck at 0 in 'link_up_q ? owed_q : free_count'
   survivor 22 (all): rtl/switch_allocator.sv:83: bit 9 of the value after 'priority_q[o] <= '1;' inverted

Both stay open until a fabric test makes the changed bit visible at an
output; neither was analysed further in this run.

Own checks on the same layout
=============================

``make ir-tiles`` (the fabric's drop at each tile plus the tile's own drop at
its worst instance, at 1.25 times power-virus power, limit 3% of 0.63 V):
PASS. The worst tile is u_tile0 on VDD, 14.24 mV from the fabric and 3.26 mV
from the tile, 2.778% with 0.222% of margin; on VSS u_tile3, 2.501%. The
bridges reach 1.409% (VDD) and 1.292% (VSS), the local stages 1.483% and
1.500%. The script does not list the top's clock buffers, where signoff's ir
found the 4.027% above.

``make flat-timing`` (sta, every tile by its own netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Skew clk / link_clk
     - Verdict
   * - SS, func
     - -3.3 ps (TNS -16.0 ps), ``u_local_stage0.tile_out_flit_q[16]``
     - +19.3 ps
     - 93.3 / 51.8 ps
     - fail
   * - SS, shift
     - +720.9 ps
     - +19.3 ps
     - 93.3 / 51.8 ps
     - pass
   * - FF, func
     - +227.1 ps
     - -4.5 ps, ``clk_rst_n_root_q/SI``
     - 65.0 / 45.5 ps
     - fail
   * - FF, shift
     - +860.3 ps
     - -4.5 ps, ``clk_rst_n_root_q/SI``
     - 65.0 / 45.5 ps
     - fail

The setup miss is on tile 0's local outputs into local stage 0: through the
tile's Liberty views signoff reads +6.6 ps on the same paths, so the views
are about 10 ps optimistic there. The hold miss is the one signoff reports.

In func, 2,304 register clock pins in the tiles get no edge: the flit
registers behind tile inputs that the fabric ties off sit behind a clock gate
held shut. They are counted apart. In shift, the SDC holds scan_en at 1, and
sta passes no clock edge through a clock gate whose test enable is held at 1,
which left 33,316 clk registers untimed in a first shift run; the script now
takes the case off scan_en in shift, so that the gates pass the clock, and takes
paths from scan_en itself out of shift (a run without that read a 14.4 ps
hold miss from the port to an SE pin, which shift never exercises). At FF a
first run stopped on its own count of Liberty files (16 for 15), since the
platform ships a second SIMPLE_RVT release at FF; the script now names the
releases that the flow uses.

``make scan-fabric`` on the routed fabric (Icarus, 36 chains: the tiles'
chains from the routed tile's netlist, the top's four as reordered by clock
leaf): PASS, every chain's scan_out repeats its scan_in after as many cycles
as the chain has flops::

   SCAN: chain 35, 1889 flops, scan_out repeats scan_in after 1889 cycles
   SCAN PASS: 36 chains shifted over 3017 cycles
