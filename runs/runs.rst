====
Runs
====

One row per run that reached a stage. Slack is at SS (0.63 V, 100 C) in mode
``func`` with 5% OCV and 35 ps setup uncertainty. Before the clock tree the
clocks are ideal. Cell area is the standard-cell area without fill, taps or
macros. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-synth-depth32
     - 21d6611
     - tile
     - synthesis
     - \+0.156
     - 0
     - not run
     - \-
     - \-
     - 3,566.9
   * - tile-place-depth32
     - 21d6611
     - tile
     - global and detailed placement
     - \+0.035
     - 0
     - not run
     - \-
     - \-
     - 3,768.7
   * - tile-depth-scan
     - 21d6611
     - tile
     - synthesis at depths 22 to 28
     - not run
     - not run
     - not run
     - \-
     - \-
     - 3,137.7 to 3,389.1
   * - tile-place-depth25
     - ed85924
     - tile
     - global and detailed placement
     - \+0.039
     - 0
     - not run
     - \-
     - \-
     - 3,539.6 (scan netlist)
   * - tile-route-1
     - 1131875
     - tile
     - detailed route, stopped in its fourth pass
     - \+0.002 (global route)
     - 0
     - \+0.007 (FF)
     - 0
     - 3,253 (router)
     - 3,962
   * - fabric-place-400
     - 13e0ed2
     - fabric
     - placement of the top's own cells
     - not judged
     - not judged
     - not run
     - \-
     - \-
     - not recorded
   * - fabric-place-450
     - ed85924
     - fabric
     - placement of the top's own cells
     - \+0.021
     - 0
     - \+0.007
     - \-
     - \-
     - 4,198.3

   * - fabric-grt-1
     - d585f48
     - fabric
     - global route (detailed route stopped)
     - \+0.023
     - 0
     - -0.009 (FF)
     - 0
     - not reached
     - 6,251
   * - tile-route-2
     - 1131875
     - tile
     - global route, placement density addition 0.05
     - \+0.001
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
   * - tile-route-3
     - ef412ef
     - tile
     - detailed route, stopped in its second pass
     - \+0.000 (global route)
     - 0
     - met (global route)
     - 0
     - 14,017 (router, pass 0)
     - not recorded
   * - tile-route-4
     - ef412ef
     - tile
     - detailed route, stopped after its third pass
     - \+0.003 (global route)
     - 0
     - met (global route)
     - 0
     - 1,829 (router, pass 2)
     - not recorded
   * - tile-route-5
     - 5bfe23b
     - tile
     - GDS, first pass of detailed routing only
     - -0.018 (signoff)
     - see record
     - \+0.005 (signoff)
     - 0
     - 11,612 (router, pass 0)
     - 3,964.4
   * - fabric-route-1
     - af0be97
     - fabric
     - detailed route, stopped in its second pass
     - -0.049 (global route)
     - not recorded
     - \+0.005 (global route)
     - 0
     - 12,272 (router, pass 0)
     - not recorded
   * - tile-route-6
     - a9583f8
     - tile
     - detailed route, stopped after its first pass
     - \+0.001 (global route)
     - 0
     - met (global route)
     - 0
     - 11,814 (router, pass 0)
     - not recorded
   * - tile-route-7
     - a9583f8 and single-cut supply stacks (not kept)
     - tile
     - detailed route, stopped in its second pass
     - \+0.000 (global route)
     - 0
     - met (global route)
     - 0
     - 11,649 (router, pass 0)
     - not recorded
   * - fabric-route-2
     - a9583f8
     - fabric
     - global route, stopped in hold repair (ODB-1200)
     - \-
     - \-
     - \-
     - \-
     - \-
     - not recorded
   * - fabric-route-3
     - b320ec9
     - fabric
     - GDS, three passes of detailed routing
     - \+0.007 (signoff)
     - 0
     - -0.005 (signoff, FF)
     - 0
     - 530 (router, pass 2)
     - not recorded
   * - tile-route-8
     - 6997b64
     - tile
     - final stage, four passes of detailed routing
     - \-0.025 (signoff)
     - \-0.880 (signoff)
     - met (global route)
     - 0
     - 118 (router, pass 3)
     - not recorded
   * - fabric-route-4
     - 1222124
     - fabric
     - GDS, four passes of detailed routing
     - \+0.005 (signoff)
     - 0
     - -0.010 (signoff, FF)
     - 0
     - 7 (router, pass 3)
     - not recorded
   * - tile-route-9
     - 9a988b4
     - tile
     - GDS after the ECO stage, router to its own end (7 passes)
     - \+0.0115 (signoff)
     - 0
     - \+0.0052 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,740.6
   * - fabric-route-5
     - 9a988b4
     - fabric
     - GDS after the ECO stage, router to its own end (7 passes)
     - \+0.038 (signoff)
     - 0
     - \+0.006 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,861.9
   * - tile-route-10
     - 6dc9059
     - tile
     - GDS after the ECO stage, in ``make signoff`` from a clean checkout
     - \+0.0115 (signoff)
     - 0
     - \+0.0052 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,740.6
   * - fabric-route-6
     - 6dc9059
     - fabric
     - GDS after the ECO stage, in the same ``make signoff``, on the committed
       tile views
     - \+0.037 (signoff)
     - 0
     - \+0.006 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,846.8
   * - tile-route-11
     - 22b15f4
     - tile
     - GDS, in ``make signoff`` from a clean checkout with the final stages
       guarded; routed database equal to tile-route-10's
     - \+0.0115 (signoff)
     - 0
     - \+0.0052 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,740.6
   * - fabric-route-7
     - 22b15f4
     - fabric
     - GDS, in the same ``make signoff``; routed database equal to
       fabric-route-6's
     - \+0.037 (signoff)
     - 0
     - \+0.006 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,846.8
   * - tile-grade-grt-0
     - ab0213a
     - tile
     - global route of the released flow, re-timed at 1.000 ns
     - \-0.091 (1.0 ns), +0.015 (1.176 ns)
     - not read
     - not read
     - 0
     - \-
     - 3,748.0
   * - fabric-grade-grt-0
     - ab0213a
     - fabric
     - global route of the released flow on the committed tile views,
       re-timed at 1.000 ns
     - \-0.159 (1.0 ns), +0.0005 (1.176 ns)
     - not read
     - not read
     - 0
     - \-
     - not read
   * - tile-grt-1ghz-1
     - 67d194e
     - tile
     - global route at 1.000 ns, port split 25% and 30%
     - \+0.010 (flow)
     - 0
     - not read
     - 0
     - \-
     - 3,760.7
   * - fabric-grt-1ghz-1
     - 67d194e
     - fabric
     - global route at 1.000 ns on interim tile views, stock hold repair
     - \-0.010 (link_clk), +0.011 (clk)
     - not read
     - \-0.041 (FF)
     - 0
     - \-
     - not read
   * - fabric-grt-1ghz-2
     - 67d194e
     - fabric
     - as fabric-grt-1ghz-1, hold repair on the short branch
     - \-0.010 (link_clk), +0.011 (clk)
     - not read
     - \+0.0095 (FF)
     - 0
     - \-
     - not read
   * - fabric-grt-1ghz-3
     - 67d194e
     - fabric
     - as fabric-grt-1ghz-2, port nets kept out of the hold pass (dropped)
     - \-0.010 (link_clk), +0.014 (clk)
     - not read
     - \+0.0095 (FF)
     - 0
     - \-
     - not read
   * - tile-route-12
     - 67d194e
     - tile
     - GDS, built at 1.000 ns; sign-off timing checks only
     - \-0.032 (1.0 ns), +0.038 (1.176 ns)
     - \-0.304 (ECO, 1.0 ns)
     - \+0.0057 (FF)
     - 0
     - 0 (router)
     - not read
   * - tile-route-13
     - 0a13767
     - tile
     - GDS, in ``make signoff`` from a clean checkout (layout of record of
       release 1.1); every sign-off figure equal to tile-route-10's
     - \+0.0115 (signoff-tile-9), -0.1645 at 1.0 ns (signoff-tile_1ghz-2)
     - 0
     - \+0.0052 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,740.6
   * - fabric-route-8
     - 0a13767
     - fabric
     - GDS, in the same ``make signoff`` (layout of record of release 1.1)
     - \+0.0373 (signoff-fabric-8), -0.1129 at 1.0 ns (signoff-fabric_1ghz-2)
     - 0
     - \+0.0062 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,846.8
   * - tile-grt-1ghz-2
     - dbe6099
     - tile
     - global route at 1.000 ns, repair margin 30 ps (1.0 GHz attempt 2)
     - \+0.0237 (arrival class, 1.0 ns)
     - \-
     - \-
     - 0
     - \-
     - not read
   * - tile-route-14
     - dbe6099
     - tile
     - GDS at 1.000 ns, routed from tile-grt-1ghz-2 (7 passes to 0), ECO with
       Vt swaps
     - \+0.0078 (signoff, 1.0 ns), +0.0775 (1.176 ns)
     - 0
     - \+0.0055 (signoff, FF)
     - 0
     - 0 (router)
     - not read
   * - tile-grt-1ghz-3
     - dbe6099
     - tile
     - global route at 1.000 ns, resistance-aware, from tile-grt-1ghz-2's
       clock tree (1.0 GHz attempt 3); routing stopped in its first pass
     - \+0.0231 (arrival class, 1.0 ns)
     - \-
     - \-
     - 0
     - \-
     - not read
   * - tile-route-15
     - cfcdff7
     - tile
     - GDS at 1.000 ns: tile-route-14's routing with an ECO that splits the
       far loads off the one net over 95% of the slew limit; sign-off's
       timing and electrical checks only
     - \+0.0102 (1.0 ns), +0.0799 (1.176 ns)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router); 6 slew pins at 0.3208 ns
     - not read
   * - tile-route-16
     - cfcdff7, split margin 20% (not committed)
     - tile
     - GDS at 1.000 ns: as tile-route-15 with 14 nets split; not kept
     - \+0.0105 (1.0 ns), +0.0802 (1.176 ns)
     - 0
     - \+0.0050 (signoff, FF)
     - 0
     - 0 (router); 38 slew pins up to 0.422 ns
     - not read
   * - tile-route-17
     - 05eef88
     - tile
     - GDS at 1.000 ns: as tile-route-15, then the drivers of 11 nets near
       the slew limit to SLVT in place; its views are the committed ones
     - \+0.0102 (1.0 ns), +0.0799 (1.176 ns)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router); no slew miss
     - not read
   * - fabric-grt-1ghz-4
     - 9025425 with ``CLK_PERIOD_PS=1000 FABRIC_HOLD_BRANCHES=1``
     - fabric
     - global route at 1.000 ns on tile-route-14's views, short-branch hold
       repair on
     - \+0.0042 (bridge inputs, link_clk), +0.0126 (local inputs)
     - 0
     - \-
     - 0
     - \-
     - not read
   * - tile-route-18
     - 05eef88
     - tile
     - GDS at 1.000 ns, in ``make signoff`` from a clean checkout (layout of
       record); the same routing and ECO as tile-route-17
     - \+0.0102 (signoff-tile_1ghz-3), +0.0799 (signoff-tile-10)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,758.7
   * - fabric-route-9
     - 05eef88
     - fabric
     - GDS at 1.000 ns on tile-route-18's views, in the same ``make signoff``
       (layout of record)
     - \+0.0220 (signoff-fabric-9 and signoff-fabric_1ghz-3, link_clk);
       -0.0128 flat at 1.0 ns
     - 0
     - \+0.0055 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,868.2
   * - fabric-grt-reset-1
     - 35ff9bc with a driver of its own on each tile's rst_n (trial)
     - fabric
     - global route at 1.000 ns from fabric-route-9's placement; an SLVT
       BUFx12f by each reset leaf's inverter. Flat timing with the global
       route's parasitics: reset into tile 0 -29.0 ps, against -66.1 ps for
       fabric-route-9's own global route
     - \-0.0290 (flat at global route)
     - not read
     - not read
     - 0
     - \-
     - not read
   * - fabric-grt-reset-2
     - 35ff9bc with driver and repeater (trial)
     - fabric
     - as fabric-grt-reset-1, and a second BUFx12f halfway, in the side
       channel next to the pin: worse, since the wire's legs stayed on M3
     - \-0.0358 (flat at global route, tile 3)
     - not read
     - not read
     - 0
     - \-
     - not read
   * - fabric-grt-reset-3
     - 35ff9bc with a repeater only (trial)
     - fabric
     - the halfway BUFx12f alone
     - \-0.0365 (flat at global route, tile 3)
     - not read
     - not read
     - 0
     - \-
     - not read
   * - fabric-grt-reset-4
     - 35ff9bc with driver and earlier leaf clock (trial)
     - fabric
     - as fabric-grt-reset-1, and each reset leaf flop clocked one level up
       the tree (30 to 45 ps earlier at placement). The flow's repair, which
       sees these paths through the tile's view with tens of ps to spare,
       then left out a buffer on tile 7's leaf output: tile 7 -45.6 ps
     - \-0.0456 (flat at global route, tile 7)
     - not read
     - not read
     - 0
     - \-
     - not read
   * - fabric-grt-reset-5
     - 756d9cb (the same scripts, trial)
     - fabric
     - as fabric-grt-reset-4, with the flow's 90 ps setup margin on paths
       into the tiles: the post-CTS repair worked on the reset pins of tiles
       4, 6 and 7. Flat at global route: reset paths +32.3 to +84.2 ps, flat
       setup WNS +6.1 ps (a local input), hold at FF +2.5 ps (+2.6 ps for
       fabric-route-9's global route)
     - \+0.0061 (flat at global route)
     - 0
     - \+0.0025 (flat at global route, FF)
     - 0
     - \-
     - not read
   * - tile-route-19
     - 756d9cb
     - tile
     - GDS at 1.000 ns, in ``make signoff`` from a clean checkout; the same
       ``6_final.odb`` as tile-route-18 (equal SHA-1), layout of record
     - \+0.0102 (signoff-tile_1ghz-5), +0.0799 (signoff-tile-12)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,758.7
   * - fabric-route-10
     - 756d9cb
     - fabric
     - GDS at 1.000 ns with the reset drivers, the earlier leaf clocks and
       the flow's margin on the tile inputs, in the same ``make signoff``.
       Flat timing met at both grades (reset paths +40.3 ps at 1.0 ns);
       sign-off failed on the reset drivers' supply pins and the
       ``scan_out[6]`` buffer's slew (0.3253 ns)
     - \+0.0023 flat at 1.0 ns
     - 0
     - \+0.0053 (flat, FF)
     - 0
     - 0 (router, 12 passes)
     - 5,876.0
   * - fabric-route-11
     - 9e66923
     - fabric
     - fabric-route-10's routed database before its ECO, with the ECO of
       9e66923 (supply pins on VDD and VSS, 3 SLVT drivers) and the final
       stage, in a second ``make signoff`` in the same folder (layout of
       record)
     - \+0.0275 (signoff-fabric-11, link_clk), +0.0226
       (signoff-fabric_1ghz-5, clk); +0.0023 flat at 1.0 ns
     - 0
     - \+0.0057 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 5,876.0
   * - fabric-grt-hold-1
     - bbdfd9d's scripts with SCAN_ORDER_BY_ARRIVAL=1 (trial)
     - fabric
     - global route at 1.000 ns from fabric-route-11's placement; chains
       step from later clock leaves to earlier ones. 3,768 delay cells
       against 4,066; flat at global route: hold at FF +2.6 ps (out of tile
       7), 13% more wire
     - \+0.0086 (flat at global route)
     - 0
     - \+0.0026 (flat at global route, FF)
     - 0
     - \-
     - not read
   * - fabric-grt-hold-2
     - bbdfd9d's scripts with SCAN_ORDER_BY_ARRIVAL=1 HOLD_SLACK_MARGIN=10
       (trial)
     - fabric
     - as fabric-grt-hold-1, hold repaired to 10 ps: 1,684 delay cells;
       flat hold at FF -2.4 ps out of tile 7, where the flow read +10.4 ps
       through the tile's view
     - \+0.0097 (flat at global route)
     - 0
     - \-0.0024 (flat at global route, FF)
     - 0
     - \-
     - not read
   * - fabric-grt-hold-3
     - bbdfd9d with FABRIC_HOLD_AT_CAUSE=1 (trial)
     - fabric
     - as fabric-grt-hold-2, with the tiles' early arcs derated 0.87 and the
       SDC's hold uncertainty at the tiles' clock pins, in the flow: 2,127
       delay cells, 116 scan inputs behind one (2,108 before); the top's
       hold classes at FF +8.4 ps and more, out of the tiles +11.7 ps; the
       flat worst, +5.3 ps, inside tile 1
     - \+0.0133 (flat at global route)
     - 0
     - \+0.0053 (flat at global route, FF)
     - 0
     - \-
     - not read
   * - fabric-route-hold-1
     - bbdfd9d with FABRIC_HOLD_AT_CAUSE=1 (trial)
     - fabric
     - fabric-grt-hold-3 routed (7 passes) and through the ECO (10 delay
       cells), no final stage and no sign-off run. Flat with tile-route-19:
       2,137 delay cells in the top against 4,068; hold at FF +5.0 ps
       (a link input), out of the tiles +19.0 ps
     - \+0.0098 (flat, routed and extracted)
     - 0
     - \+0.0050 (flat, FF)
     - 0
     - 0 (router)
     - not read
   * - tile-grt-hold-1
     - bbdfd9d's scripts with SCAN_ORDER_BY_ARRIVAL=1 (trial)
     - tile
     - clock tree and global route at 1.000 ns from tile-route-19's
       placement, chains stepping from later leaves to earlier ones: 368
       delay cells against 484, 111 on scan inputs against 222; timed alone
       with the global route's parasitics (setup +35.6 ps and hold +7.7 ps
       for tile-route-19's own global route)
     - \+0.0333
     - 0
     - \+0.0080 (FF)
     - 0
     - \-
     - not read
   * - tile-route-20
     - 6e1069b
     - tile
     - GDS at 1.000 ns in ``make signoff`` from a clean checkout; the same
       ``6_final.odb`` as tile-route-19 (equal SHA-1), layout of record
     - \+0.0102 (signoff-tile_1ghz-6), +0.0799 (signoff-tile-13)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router); 0 (signoff drc)
     - 3,758.7
   * - fabric-route-12
     - 6e1069b
     - fabric
     - GDS at 1.000 ns in the same ``make signoff``, built in one run; the
       same ``6_final.odb`` as fabric-route-11 (equal SHA-1), then the
       layout of record
     - \+0.0275 (signoff-fabric-12, link_clk), +0.0226
       (signoff-fabric_1ghz-6, clk); +0.0023 flat at 1.0 ns
     - 0
     - \+0.0057 (signoff, FF)
     - 0
     - 0 (router, 12 passes); 0 (signoff drc)
     - 5,876.0
   * - tile-route-21
     - 790e5c1
     - tile
     - GDS at 1.000 ns in ``make signoff`` from a clean checkout; the same
       ``6_final.odb`` as tile-route-19 (equal SHA-1), layout of record
     - \+0.0102 (signoff-tile_1ghz-7), +0.0799 (signoff-tile-14)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router, 7 passes); 0 (signoff drc)
     - 3,758.7
   * - fabric-route-13
     - 790e5c1
     - fabric
     - GDS at 1.000 ns in the same ``make signoff``, built with hold at its
       cause (FABRIC_HOLD_AT_CAUSE=1, now the default): 2,137 delay cells
       in the top (4,068 in fabric-route-11), 119 on scan inputs; flat hold
       at FF +5.0 ps. The router's violations by pass and the ECO's lines
       equal fabric-route-hold-1's; layout of record
     - \+0.0318 (signoff-fabric-13, link_clk), +0.0288
       (signoff-fabric_1ghz-7, clk); +0.0098 flat at 1.0 ns
     - 0
     - \+0.0050 (signoff, FF)
     - 0
     - 0 (router, 7 passes); 0 (signoff drc)
     - 5,773.9
   * - tile-route-hold-1
     - 73208cd with SCAN_ORDER_BY_ARRIVAL=1 (trial)
     - tile
     - the tile's whole flow at 1.000 ns on 7 threads with its chains in
       arrival order (``make tile-views SCAN_ORDER_BY_ARRIVAL=1``), routed
       in 7 passes and through the ECO and final stage: 368 delay cells
       against 485, 111 on scan inputs against 224. Judged by
       ``signoff run --only slack,electrical,clocks`` at tile_1ghz (no
       sign-off): slack and clocks pass, electrical fails on 14 to 15 pins
       over the slew limit (0.3467 ns at SS against 0.32). Flat with
       fabric-route-13 (built on the committed views): setup at 1.0 ns
       +6.3 ps, hold at FF +5.0 ps (the same link input)
     - \+0.0086 (1.0 GHz)
     - 0
     - \+0.0054 (FF)
     - 0
     - 0 (router)
     - not read
   * - tile-route-22
     - 076d5b8
     - tile
     - GDS at 1.000 ns in ``make signoff`` from a clean checkout; the same
       ``6_final.odb`` as tile-route-19 (equal SHA-1), layout of record of
       release 1.2
     - \+0.0102 (signoff-tile_1ghz-8), +0.0799 (signoff-tile-15)
     - 0
     - \+0.0053 (signoff, FF)
     - 0
     - 0 (router, 7 passes); 0 (signoff drc)
     - 3,758.7
   * - fabric-route-14
     - 076d5b8
     - fabric
     - GDS at 1.000 ns in the same ``make signoff``, with the local stage
       mended and the flow timing ``scan_en`` as the shift mode does: 2,176
       delay cells in the top, 53 of them from the ECO; signed off at
       bf55ab2 on the same database after the first fabric runs failed the
       crossings listing in shift; layout of record of release 1.2
     - \+0.0279 (signoff-fabric-14, link_clk), +0.0149
       (signoff-fabric_1ghz-8, clk); +0.0151 flat at 1.0 ns
     - 0
     - \+0.0046 (signoff, FF)
     - 0
     - 0 (router, 5 passes); 0 (signoff drc)
     - 5,772.9

Records
=======

- `Tile first synthesis and the table depth <tile_first_synthesis.rst>`_
- `Tile placement <tile_place.rst>`_
- `Fabric floorplan and placement <fabric_place.rst>`_
- `Fabric mutant draws <fabric_mutants.rst>`_
- `Tile clock tree and first routing <tile_route_1.rst>`_
- `Fabric scan, clock trees, global route <fabric_cts_grt.rst>`_
- `Tile routing: cell padding and M2 <tile_route_3.rst>`_
- `Fabric constraints and first routing <fabric_route_1.rst>`_
- `First full sign-off run of the tile <signoff_tile_1.rst>`_
- `Tile routing: scan order by clock leaf, supply via stacks <tile_route_6.rst>`_
- `Fabric routing on the routed tile's views <fabric_route_3.rst>`_
- `Tile routing: margins and a fourth pass <tile_route_8.rst>`_
- `Fabric: supply vias in the channels, and margins <fabric_route_4.rst>`_
- `Tile: routed to zero, clock leaves and ports <tile_route_9.rst>`_
- `Fabric: repeated clock trunks, a stronger grid, ECO <fabric_route_5.rst>`_
- `Tile routing: where the first pass's M2 markers sit <tile_route_9_first_pass.rst>`_
- `make signoff from a clean checkout, and the release runs <make_signoff_6dc9059.rst>`_
- `make signoff with the final stages guarded <make_signoff_22b15f4.rst>`_
- `Fabric power with the tiles flat <fabric_power_1.rst>`_
- `Speed grade 1.0 GHz: re-timing and global-route trials <grade_1ghz_plan.rst>`_
- `make signoff at both speed grades, and the release 1.1 runs <make_signoff_0a13767.rst>`_
- `make signoff of the 1.0 GHz layout of record <make_signoff_05eef88.rst>`_
- `make signoff with the reset into the tiles mended <make_signoff_9e66923.rst>`_
- `make signoff of the layout of record from a clean checkout <make_signoff_6e1069b.rst>`_
- `Fabric hold at its cause <hold_at_cause.rst>`_
- `make signoff of the fabric built with hold at its cause <make_signoff_790e5c1.rst>`_
- `make signoff with the local stage mended and scan_en timed in shift <make_signoff_076d5b8.rst>`_
