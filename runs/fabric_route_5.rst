=====================================================
Fabric: repeated clock trunks, a stronger grid, ECO
=====================================================

fabric-route-5 rebuilt the fabric from synthesis at commit bada7e4 (taps
matched by region at 42c6f97), eight threads, on the views of tile-route-5,
whose abstract differs from tile-route-9's only by six small M6 obstruction
rectangles that tile-route-9 no longer has. Its final stage merged the GDS of
tile-route-9. It answers three misses of fabric-route-4
(`Fabric: supply vias in the channels, and margins <fabric_route_4.rst>`_).

Clock trunks
============

In fabric-route-4 the trunk nets were meant to be skipped by the tree
builder, but ``set_cts_config -skip_nets`` named the buffers (``clk_root``)
instead of their nets (``clk_root_net``), and the log shows a warning for each
name (STA-0361). The builder therefore buffered the root nets itself. For
link_clk it drove the west tap over about 200 um of wire from one buffer
(``clkbuf_1_0_1_link_clk_root_net``, 60.6 ps of wire delay), while the east
branch had its own buffers. Balanced at SS, the west bridge's registers
were 74 ps late at FF, which cost 10.4 ps of hold on the link inputs.

Every trunk is now a chain of BUFx12f repeaters at equal steps of at most
45 um on a straight line (``flow/fabric/clock_tree.tcl``): the clk H-tree from
the root to each half and each column, the clk taps of the bridges and the
local stages, and the link_clk taps. The west and east halves are mirror
images. Each trunk net has one sink, so the tree builder passes it by
(CTS-0041) and builds trees only at the root nets (six sinks at most, all
within 45 um), below the leaves and below each tap. The balance step in
``post_cts.tcl`` first took every repeater for a branch of its own and added
delay to each, which left the three north link_clk registers 120 ps early;
the regional taps are now matched by name. After the balance (SS, estimated
parasitics):

::

   clock balance: round 1, tiles 644.5, clk_west 647.6, clk_north 642.2, clk_south 647.1,
     link_clk_north 596.9, link_clk_west 605.2, clk_east 644.2, link_clk_east 610.1 ps
   clock balance: clk top registers 5523, 625.1 / 645.5 / 669.8 ps (min / mean / max)
   clock balance: link_clk registers 3779, 587.7 / 607.6 / 618.7 ps

Supply grid
===========

The grid changes are derived in the specification (Power and clock, IR
drop): twice the M7 straps, M8 at 2.0 um on a 7.2 um pitch and M9 at 2.0 um
(2.0 um is the widest that the technology allows for M8; the first try at
2.4 um stopped pdngen with PDN-0107). With the tiles' virus power alone on the
floorplan, fabric-route-4's grid read 1.71% of VDD drop and this one 0.99%.

Global route and detailed routing
=================================

Global route had no overflow (M2 17.7%, M3 17.3%, M7 40 units), setup +9.4 ps
after repair, and one hold endpoint it could not repair (-1.2 ps on
``u_bridge_row0_west.g_vc[0].u_inbound_fifo.write_select_q[10]``, RSZ-0064).

.. list-table::
   :header-rows: 1

   * - Pass
     - fabric-route-4
     - fabric-route-5
     - Time (min)
   * - 0
     - 9,961
     - 10,170
     - 58.5
   * - 1
     - 1,219
     - 1,177
     - 72.7
   * - 2
     - 668
     - 599
     - 28.1
   * - 3
     - 7 (stopped)
     - 14
     - 13.9
   * - 4
     -
     - 4
     - 0.2
   * - 5
     -
     - 4
     - 0.0
   * - 6
     -
     - 0
     - 4.9

The router ended by itself after seven passes, in 2 h 58 min.

ECO
===

The ECO stage read the routed database with its own extraction and found
hold misses at FF on the bridges (worst -8.4 ps). Part of them come from the
narrower FIFO word bound (Timing exceptions in the specification): scan
inputs of the bridge output registers, reached from a FIFO word of the same
clock, are now timed like any other path.

The first ECO run used the flow's timing repair for hold as well. It put an
HB4xp67 (114 ps at SS) on the net of ``row0_east_in_valid``, which also feeds
the enables of the east bridge's word gates, and setup fell from +37.8 ps to
-14.7 ps:

::

   row0_east_in_valid (in) -> input934 -> _25153_ -> hold8464 (HB4xp67, 114.3 ps)
     -> ... -> u_bridge_row0_east.g_vc[0].u_inbound_fifo.g_word[8].u_word_gate.u_icg/ENA
   -14.37 slack (VIOLATED)

That database was set aside (``5_2_route_eco1.odb``), and the ECO now repairs
setup only and puts each hold fix right before its load pin. The second run,
on the routed database as the router left it:

::

   eco: routed setup WNS 37.8 ps, TNS 0.0 ps, hold WNS -8.4 ps (floor 5.0 ps), 0 slew misses
   eco: 19 delay cells
   eco: 37 nets to route again
   eco: 32161 nets held, 16653 of them copied as obstacles
   eco: after the repair setup WNS 37.8 ps, TNS 0.0 ps, hold WNS 5.5 ps

The router took the 37 nets through passes of 20, 5, 1 and 0 violations in
5.1 minutes at eight threads, and the whole stage took about 8 minutes. The
19 delay cells sit in the four bridges (16) and before one scan input of
local stage 2.

Flat timing
===========

``make flat-timing`` on the final netlists and parasitics of both levels
(every tile by its own netlist and SPEF, one session a corner and mode):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - fabric-route-4 (setup, hold)
   * - SS func
     - +15.4
     - +28.2
     - +4.6, passes
   * - SS shift
     - +715.7
     - +28.2
     - passes
   * - FF func
     - +232.3
     - +4.1
     - passes, -10.4
   * - FF shift
     - +857.9
     - +4.1
     - passes, -10.4

.. list-table::
   :header-rows: 1

   * - Clock skew, flat (ps)
     - fabric-route-4 SS
     - fabric-route-5 SS
     - fabric-route-4 FF
     - fabric-route-5 FF
   * - clk (34,947 registers)
     - 93.1
     - 75.0
     - 65.4
     - 53.6
   * - link_clk (3,779 registers)
     - 64.8
     - 46.9
     - 55.6
     - 36.6

The link_clk registers' late arrivals at FF now span 324.0 to 360.6 ps
(309.2 to 364.8 ps in fabric-route-4), and hold on the link inputs passes.

IR drop
=======

Sign-off (signoff-fabric-4, every tile at the 10.24 mW of its own run) reads
VDD 1.14% (7.18 mV) and VSS 0.99% (6.25 mV) for the top's grid, against
1.809% and 1.566% in fabric-route-4 at 9.42 mW a tile. ``make ir-tiles`` adds
each tile's own drop and scales by 1.25:

::

   Static IR drop at 1.25 times power, limit 3% of 0.63 V per rail
   instance                 rail fabric mV  tile mV  total mV  total %  margin %  worst tile instance
   u_tile0                  VDD       8.94     2.95     11.89    1.887     1.113  output325 (81.675, 20.79)
   u_tile1                  VDD       8.49     2.95     11.44    1.815     1.185  output325 (81.675, 20.79)
   u_tile2                  VDD       8.12     2.95     11.07    1.756     1.244  output325 (81.675, 20.79)
   u_tile3                  VDD       8.59     2.95     11.53    1.831     1.169  output325 (81.675, 20.79)
   u_tile4                  VDD       8.98     2.95     11.92    1.892     1.108  output325 (81.675, 20.79)
   u_tile5                  VDD       8.38     2.95     11.33    1.798     1.202  output325 (81.675, 20.79)
   u_tile6                  VDD       7.93     2.95     10.87    1.726     1.274  output325 (81.675, 20.79)
   u_tile7                  VDD       8.50     2.95     11.44    1.816     1.184  output325 (81.675, 20.79)
   u_bridge_row0_west*      VDD       5.82               5.82    0.924     2.076  u_bridge_row0_west.g_vc[0].u_inbound_fifo.g_word[1].u_word_gate.u_icg (2.97, 71.55)
   u_bridge_row0_east*      VDD       5.71               5.71    0.907     2.093  u_bridge_row0_east.u_link_half.credit_limit_q[3]$_DFF_P_ (442.449, 69.39)
   u_bridge_row1_west*      VDD       5.13               5.13    0.815     2.185  u_bridge_row1_west.g_vc[0].u_outbound_fifo.g_word[7].u_word_gate.u_icg (40.338, 161.19)
   u_bridge_row1_east*      VDD       5.60               5.60    0.889     2.111  u_bridge_row1_east.g_vc[0].u_inbound_fifo.g_word[1].word_q[10]$_DFF_P_ (447.417, 165.51)
   u_local_stage*           VDD       6.47               6.47    1.027     1.973  u_local_stage1.cluster_out_flit_q[0]$_SDFF_PN0_ (182.223, 8.37)
   u_tile0                  VSS       7.17     3.27     10.45    1.658     1.342  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile1                  VSS       6.31     3.27      9.58    1.521     1.479  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile2                  VSS       7.08     3.27     10.35    1.643     1.357  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile3                  VSS       7.80     3.27     11.08    1.758     1.242  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile4                  VSS       7.11     3.27     10.38    1.648     1.352  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile5                  VSS       6.30     3.27      9.57    1.519     1.481  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile6                  VSS       7.12     3.27     10.39    1.649     1.351  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_tile7                  VSS       7.81     3.27     11.08    1.759     1.241  clkbuf_leaf_15_clk_regs (81, 38.34)
   u_bridge_row0_west*      VSS       4.56               4.56    0.724     2.276  u_bridge_row0_west.g_vc[0].u_inbound_fifo.g_word[0].word_q[9]$_DFF_P_ (2.619, 30.78)
   u_bridge_row0_east*      VSS       4.61               4.61    0.732     2.268  u_bridge_row0_east.g_vc[0].u_inbound_fifo.g_word[7].word_q[11]$_DFF_P_ (447.579, 31.32)
   u_bridge_row1_west*      VSS       5.07               5.07    0.805     2.195  u_bridge_row1_west.g_vc[0].u_inbound_fifo.u_write_count_sync.meta_q[2]$_DFF_P_ (22.005, 123.12)
   u_bridge_row1_east*      VSS       5.25               5.25    0.833     2.167  u_bridge_row1_east.g_vc[1].u_outbound_fifo.g_word[2].word_q[41]$_DFF_P_ (425.871, 125.82)
   u_local_stage*           VSS       5.87               5.87    0.931     2.069  u_local_stage7.tile_out_flit_q[15]$_SDFF_PN0_ (376.677, 192.24)
   PASS

The worst tile is now u_tile4 at 1.892% (u_tile0 at 2.780% before). The top
cells of the bridges and local stages stay under 1.03%.

The tile's power is taken from its own run, which drives all five ports with
every payload bit inverted from flit to flit. ``make port-toggles`` compares
the toggle rates at every placed tile's ports in the fabric's virus with that
run. Payload bits toggle 0.998 times a cycle in the fabric and 0.999 in the
tile's run. The south ports are idle in the fabric. The flit header bits
(47:40) of a tile's inputs toggle 0.749 times a cycle in the fabric against
0.499 in the tile's run, because the fabric's virus also inverts the type;
the outputs' header bits toggle 0.749 against 0.999. Summed over a tile's
ports, the fabric's virus makes about 367 toggles a cycle against 460 in the
tile's own run, so the tile's run bounds each placed tile's port activity in
total but not at every port group.

Sign-off
========

``signoff run signoff/fabric.toml -j 14 --record`` (34 minutes), with the
tile's sign-off run signoff-tile-5 in place:

::

   SIGNOFF PASS fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - fabric-route-4 (signoff-fabric-2)
     - fabric-route-5 (signoff-fabric-4)
   * - routing
     - 4 markers
     - pass, router 0
   * - drc, outside the stock rules
     - 305 markers, all inside the tiles
     - 0
   * - lvs
     - 1 short
     - pass
   * - slack, setup at SS / hold at FF
     - +4.6 ps / -10.4 ps
     - +38.1 ps / +6.0 ps
   * - ir, VDD / VSS
     - 1.809% / 1.566%
     - 1.14% at u_tile4 / 0.99% at u_tile7
   * - power at the virus
     - 91.32 mW (tiles 9.42 mW each)
     - 99.97 mW (tiles 10.24 mW each)
   * - excepted endpoints
     - 21,212
     - 21,132
   * - levels
     - open (the tile's run was open)
     - pass

Two earlier runs on this layout were stopped. The first was stopped after
six minutes to take out the pending rows of fabric-route-4, under which
nothing failed any more. The second (signoff-fabric-3) ran while the tile's
own sign-off was being run again, and its power check found no tile run and
took the tiles' power from their Liberty, which has none:

::

   note: the power of twite_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

It read 0.58% of VDD drop with the tiles at no power, and was stopped.
signoff-fabric-4 reads ``each twite_tile counts with the 10.24 mW of its
own run``.

Own checks on this layout: ``make flat-timing`` (above), ``make ir-tiles``
(above), ``make port-toggles`` (above), ``make scan-fabric`` (36 chains shift,
``SCAN PASS: 36 chains shifted over 3017 cycles``) and ``make slvt-share``
(SLVT 11.5% of the top's cells).

Not done
========

``make fabric-views`` and ``make handoff`` were not run on this layout.
``make signoff`` as a whole was not run.
