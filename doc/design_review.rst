=========================
Twite-MCR design review
=========================

The architecture plan was reviewed once, before any design work, and the
review found faults R1 to R11 below, each shown with a failing case. The plan
was changed for every one of them except R11. Cases S1 to S5 are faults found
later in the changed architecture, and each of them was fixed. The fixes are
stated in the Twite-MCR specification and the Twite-MCR interface.

The speed grade of 1.0 GHz was reviewed in the same way before its work
began, and that review found G1 to G3. The plan was changed for each of them.

The last two columns give the test or run that covers each case and its
result. The runs are described below the table.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 20 24 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - On one input VC a head is dequeued and an arriving flit with an empty
       mask is dropped in the same cycle. Two credits are due, but the link
       carries one pulse per VC per cycle, so one is lost. After four such
       cycles the normal VC is dead. The initial grant collides with dequeues
       in the same way.
     - high
     - Each receiver VC counts the credits it owes (initial grant, dequeues,
       drops) and sends one pulse per cycle while the count is not zero.
     - ``tile_tb`` test=credits (a drop and a dequeue on one VC in one
       cycle, during the initial grant too, then four back-to-back flits).
       The credit checks of every ``tile_tb`` and ``fabric_tb`` test.
       ``make formal-mutants``. Murphi ``link.m`` (drops included).
     - credits passes in CI and signoff-tile-6, and so does every other
       bench test. The formal run proves that holding bit 2 of the owed
       count at 0 changes no output of a mesh link, reaches a count of 3
       with a drop and a dequeue in one cycle, and refutes its control (CI).
       ``link`` passes, 6,236,160 states (models). Note that ``fabric_tb``
       checks only that a sender at the fabric's ports never holds more than
       its grant and holds exactly its grant at rest. The links between tiles
       are not visible to it.
   * - R2
     - An escaped copy keeps its normal output and then follows the escape
       mask. A normal tree that crosses rows first (cluster 0 to 5 through
       tile 0 north and tile 4 east) needs a forbidden turn on escape. Four
       such groups (0-4-5, 4-5-1, 5-1-0, 1-0-4) fill the escape buffers in a
       cycle and the fabric hangs.
     - high
     - Configuration rule R2 (Twite-MCR interface, Configuration rules),
       checked by the reference model's configuration checker and not by the
       hardware.
     - Murphi ``escape.m`` with the rule kept, with the turn allowed and
       with it left out. The reference model's self-test, in which the
       checker must reject the tree from cluster 0 to 5 through tile 4.
       ``fabric_tb`` test=escape (threshold 1, cluster 2 withholding normal
       credits, progress watchdog, every delivery checked).
     - ``escape`` passes, 1,671,516 states, and ``escape_turn`` (deadlock) and
       ``escape_no_turn`` (replica lost) fail as required (models). Self-test
       PASS, 0 failures (``make model-selftest``). It runs in ``make cases``
       and, after the release commit, in CI. With the checker made to accept
       every configuration it fails on all three rejections it expects.
       escape passes with
       665 replicas delivered on the escape VC (CI, signoff-fabric-5).
   * - R3
     - ``link_rst_n`` clears the write pointer of a FIFO toward the tile that
       still holds old entries, while the clk half runs on for 2 to 3 cycles.
       Its synchronizer can still show the old pointer values (6 or 7), so
       the clk half reads stale entries, multicasts old spikes again or
       replays an old table write. The running half also keeps accepting
       flits into a half that is in reset.
     - high
     - Both halves stop while either domain's reset is asserted, with
       ``ready`` low and the read side empty, and resume only after both
       domains have left reset. The mechanism is that of S1.
     - ``fabric_tb`` test=reset_link and test=reset_fabric: each reset alone
       in mid-traffic after the FIFOs have wrapped, at 8 phases over one clk
       period, with a table write for tile 0 among the old entries, then the
       shortest reset with the west link layer down and with it holding its
       credits. A repeated or stale delivery fails the run, and the table is
       probed after each reset. Murphi ``link.m`` and ``bridge.m`` with early
       clears.
     - Both pass in CI and signoff-fabric-5. ``link_clear_early`` and
       ``bridge_stop_clear`` fail as required on reading an entry that holds
       no flit or word, and ``bridge`` and ``bridge_power_up`` pass (models).
   * - R4
     - ``ready`` watched only the peer. After a link-only reset the bridge
       waits for tile 0 to raise ``ready`` again, which never happens, so the
       west output is dead. Granting on its own ``ready`` instead over-grants
       a sender that kept its count, and a grant of 16 wraps a 4-bit counter.
     - high
     - A direction is up only while both sides are ready. When down, the
       sender clears its counters and the receiver its owed counts. On coming
       up the receiver grants its free entries, at most 15 per VC.
     - ``fabric_tb`` test=reset_link (tile 0's west head blocked) and
       test=reset_fabric (outgoing links idle). The cluster and link-layer
       models fail on an overflow or on more than 15 credits. ``tile_tb``
       neighbour models grant 15 credits unless a case sets fewer. Murphi
       ``link.m`` with a receiver that grants on its own ``ready``.
     - Both pass in CI and signoff-fabric-5 (cluster 0 held 12 flits behind
       the blocked west head, and every rate recovers after the reset).
       ``link_own_ready`` fails as required on credit conservation (models).
   * - R5
     - Only the Gray pointers and resets were bounded. The FIFO words stayed
       synchronous paths between ``clk`` and ``link_clk``, whose nearest
       edges are 8 ps apart (17 x 1.176 ns against 20 x 1.000 ns), so about
       400 endpoints fail setup. Clock groups would remove the pointer bounds
       instead.
     - medium
     - The FIFO words get the same 1.0 ns set_max_delay
       -ignore_clock_latency with a hold false path and are listed as
       qualified crossings.
     - Sign-off of the fabric: crossings, constrained, exceptions and slack
       in both modes at SS, TT and FF. ``make flat-timing`` on the same
       layouts.
     - signoff-fabric-5 passes every one. The crossings are 6,144 qualified
       FIFO word crossings, 144 through synchronizers, 12 of reset and 16
       static. The 17 exceptions hold 21,132 endpoints. Setup +37.3 ps at
       SS, hold +6.2 ps at FF. Flat timing passes in all four sessions
       (setup +15.4 ps at SS, hold +3.6 ps at FF).
   * - R6
     - A configuration packet is written when it leaves the head, but the
       flit behind it looked the table up on arrival. Cluster 0 writes entry 5
       of router 0 and then sends a packet on group 5 to configure router 1,
       which reads the empty entry and is dropped. The empty-mask drop also
       dropped every configuration packet after reset.
     - high
     - Writes are ordered per input by forwarding from the registered write
       (Twite-MCR specification, Per-input write order). A configuration
       packet for this router is never dropped on arrival.
     - ``tile_tb`` test=config (a spike in the cycle after its configuration
       packet, and again behind three blocked flits, on either VC).
       ``fabric_tb`` test=config (routers 0, 1 and 5 configured back to back
       from cluster 0). Murphi ``alloc.m`` without marking and without the
       refresh.
     - Both pass in CI, signoff-tile-6 and signoff-fabric-5. ``alloc``
       passes (356,812 states), and ``alloc_no_mark`` and
       ``alloc_no_refresh`` fail as required (models).
   * - R7
     - The local stage adds two cycles to the cluster's credit loop, so a
       cluster sends only 4 flits in 6 cycles into the 4-entry local buffer
       (27.2 Gb/s, not 40.8). The tile bench, which has no stage, never shows
       it.
     - medium
     - The stage is elastic toward the tile. A 2-entry holding buffer and its
       own count of the tile's credits let it grant the cluster 6 normal
       credits.
     - ``fabric_tb`` test=stream: cluster 0 streams to cluster 1, which
       grants 6 normal credits, and the rate at ``local1`` is measured over
       1,000 cycles.
     - 1.000 flits per cycle at ``local1``, 1.000 for the reverse stream at
       ``local0``, and 6 cycles from cluster to cluster without contention
       (CI, signoff-fabric-5).
   * - R8
     - Only ``peer_ready``, ``in_valid`` and ``out_credit`` of the unused
       south ports were tied, leaving ``south_in_vc`` and ``south_in_flit``
       undriven on all eight tiles (392 pins). The lookup reads the pins every
       cycle, so X spreads in simulation and floating inputs draw crowbar
       current in the tile center.
     - medium
     - Every south input is tied to 0 at the top, and an idle input does not
       toggle its read port.
     - ``make xcheck``: four-state simulation of the fabric (Icarus) that
       fails on X or Z at any tile input pin after reset, the south ones
       included. Both benches fail when an output's flit changes while its
       ``valid`` is low. The structure check of the fabric's sign-off. The CI
       floorplan check of undriven inputs runs on the tile alone, so it does
       not see the top's tie-offs and does not cover this case.
     - XCHECK PASS for the fabric, 600 clk cycles after reset, 175,112
       samples (CI). signoff-fabric-5 structure: 0 undriven nets and pins.
   * - R9
     - A fabric about 420 um wide leaves its east edge 45 um beyond the last
       bump column against 25 um at the west, so end tile 3 and the east
       bridges see about twice the drop of tiles 1 and 2, and a grid sized on
       an inner tile fails at tiles 3 and 7. A 100 um tile pitch also needed
       an 88 um tile at 50% utilization.
     - medium
     - The fabric outline is a multiple of 50 um with the bumps centered, the
       top grid is sized from the worst tile, and the tile follows 54%.
     - Sign-off IR of the fabric, each tile at the 10.24 mW of its own run.
       ``make ir-tiles``, which adds each placed tile's own drop to the
       fabric's drop at that tile and scales by 1.25.
     - signoff-fabric-5: VDD 1.14% at ``u_tile4`` and VSS 0.99% at
       ``u_tile7``, against 1.76%. ``make ir-tiles`` on signoff-fabric-5 and
       signoff-tile-6: every tile within 3% (worst VDD 1.892% at ``u_tile4``,
       VSS 1.759% at ``u_tile7``), bridges at most 0.945% and local stages at
       most 1.056%.
   * - R10
     - With the M6 bands at the outer sixths of the tile, the port buffers
       along the north and south edges lie under no M6, and their current
       climbs 14.7 um of base-density M5 (3.86 ohm/um). That is about 0.62%
       at 1.0 W/mm2 against the tile's 0.64%, and 1.0% without clock gating.
     - medium
     - Bands at H/6 to H/3 and 2H/3 to 5H/6, M5 at twice the density under
       the bands, and every buffer and table entry clock-gated by its write
       enable.
     - Sign-off IR of the tile at its workload (all five ports busy, every
       payload bit inverted), worst instance per rail with its position.
     - signoff-tile-6 at 10.24 mW: VDD 0.374% at ``output325`` (81.675,
       20.79 um), VSS 0.416% at a clock buffer (81.0, 38.34 um), against
       0.64%.
   * - R11
     - Choosing ``TABLE_DEPTH`` to come nearest the size estimate could be read
       as logic added to reach a size.
     - medium
     - No change. The requirements accept 16 to 40 entries after trial
       synthesis, and every entry is a group that the configuration can use.
     - Run record *Tile first synthesis and the table depth* (cells, area,
       arrival-path slack at depths 22 to 32).
     - Depth 25 gives 25,995 cells (3,250.5 um2) at synthesis, and the
       arrival path keeps +39 ps after placement. signoff-tile-6 counts
       23,286 cells.
   * - S1
     - A reset of one domain clears bridge flops asynchronously while they
       drive running logic in the other domain. Clearing a Gray pointer
       changes several bits at once, so the running half can capture a false
       pointer and read stale entries or return wrong credits.
     - high
     - Each half is reset only synchronously to its own clock, with the other
       domain's reset synchronized in. A half stops, clears only after the
       other half has stopped, and resumes only after both resets are
       released and both halves have cleared.
     - Murphi ``bridge.m`` (the handshake as built, one-sided resets at any
       point, any power-up state, and clears on entering STOP as the fault).
       ``fabric_tb`` test=reset_link and test=reset_fabric. Crossings check
       of the fabric's sign-off.
     - ``bridge`` (9,046,596 states) and ``bridge_power_up`` (10,361,162)
       pass, and ``bridge_stop_clear`` fails as required (models). Both
       bench tests pass in CI and signoff-fabric-5. Crossings pass in
       signoff-fabric-5, which checks the structure only.
   * - S2
     - A link layer that is not ready stops the link half from reading, the
       outgoing FIFOs fill, and credits stop returning to tile 3's east
       output while the bridge still shows it up. Heads with an east copy
       wait for good, and every tree through them stalls.
     - high
     - While the link-layer side is down and the bridge runs, the link half
       reads and discards its outgoing flits, so credits keep returning to
       the tile.
     - ``fabric_tb`` test=link_idle (the west link layer not ready while
       cluster 0 multicasts toward it and row 0 streams west, a 40-cycle
       drop in mid-traffic, and the east link layer withholding credits for
       300 cycles). Murphi ``link.m`` with no discard.
     - link_idle passes in CI and signoff-fabric-5. ``link_no_discard``
       fails as required on the liveness property (models).
   * - S3
     - Cluster 0 sends two writes of one entry of router 3 on the normal VC.
       The first escapes at router 1, and at router 2 the second finds a
       normal credit while the first waits for an escape credit, so router 3
       keeps the older value.
     - medium
     - Interface rule: ordered configuration packets, and packets that
       depend on them, are injected on the escape VC, where they keep their
       order along a path (Twite-MCR interface, Configuration rules).
     - ``fabric_tb`` test=config (ordered writes and dependent spikes on the
       escape VC along tiles 0, 1 and 5).
     - Passes in CI and signoff-fabric-5. The run has no contention, so it
       shows writes on the escape VC taking effect in order, but neither the
       overtaking on the normal VC nor the order under load. The rule binds
       the configuration, and no test checks that a configuration keeps it.
   * - S4
     - A spike arrives right behind the configuration packet that creates its
       route, reads the still empty entry and is dropped on arrival before
       the write can refresh it.
     - high
     - A marked flit is never dropped on arrival. The empty-mask test applies
       to its refreshed route at the head.
     - ``tile_tb`` test=config (a spike right behind the write that creates
       its route, and a write that empties the route of a marked flit).
       Murphi ``alloc.m`` without marking.
     - config passes in CI and signoff-tile-6. ``alloc`` passes, and
       ``alloc_no_mark`` fails as required on a flit dropped on arrival
       behind a buffered configuration packet (models).
   * - S5
     - A side lowers ``ready`` for one cycle while a flit and a credit pulse
       are in flight. The new grant counts the entry that the late flit
       fills, and the late pulse adds to it, so the sender holds more credits
       than the receiver has entries.
     - high
     - Minimum ready-low time of 16 cycles on every side, longer than any
       round trip, and stretched to 16 cycles at the local stage for a
       cluster that does not keep it.
     - ``fabric_tb`` test=ready_pulse (one-cycle ready drops at every local
       port in mid-stream, and with held flits that must never arrive), and
       test=cluster_drop (20-cycle drops under traffic on both VCs, after
       which nothing may leave toward the cluster until the port is up).
       Murphi ``link.m`` with a one-cycle ready drop at the link layer.
     - ready_pulse passes in CI and signoff-fabric-14. cluster_drop passes
       in CI (``make bench-extra``) and fails on the local stage of release
       1.1, which passed flits and escape credits toward the cluster in the
       two cycles after its fall. ``link_short_hold`` fails as required on
       credit conservation (models).
   * - G1
     - The tile bench computes ``router_gbps`` as flits x 48 x 85 / cycles, so
       at a period of 1.0 ns it still prints 204.00 while the tile moves
       240 Gb/s. A goal of 240 on that figure could never pass, and the bench
       may not change.
     - high
     - The 1.0 GHz limits derive the throughput from the bench's figure and
       the run's period, ``bench_router_gbps / (0.85 * period_ns)``, at least
       240.
     - Goals of the tile_1ghz sign-off run, with ``bench_router_gbps`` and
       ``period_ns`` from the same run.
     - signoff-tile_1ghz-8 (make signoff at 076d5b8, the layout of record)
       prints ``router_gbps`` 204 at a period of 1.0 ns, which the formula
       turns into 240.0 Gb/s; the goals check and the level pass (SIGNOFF
       PASS).
   * - G2
     - The 850 MHz port split charges the 35 ps setup uncertainty on both
       halves of a tile-to-tile path. At 1.0 ns the worst output (250.2 ps in
       release 1.0) misses its 235 ps and the table lookup input (about
       754 ps) misses its 645 ps, although the flat path has the room.
     - high
     - The split is derived again at 1.0 ns with the uncertainty charged once:
       an output is due at its pin by 22% (output delay 78% less 35 ps), 5%
       is left for the channel, and an input arrives at 27%.
     - Timing of the tile_1ghz sign-off run with the new split, and flat
       timing of the fabric at 1.0 ns, setup at SS in both modes
       (``make flat-timing``).
     - Met. signoff-tile_1ghz-8 passes with the split (setup +10.2 ps,
       outputs and inputs within their budgets), and flat timing at 1.0 ns
       on the same layout gives tile to tile through the channel +144.0 ps
       and passes at SS and FF in both modes, setup WNS +15.1 ps (layout of
       make signoff at 076d5b8, flat timing at bf55ab2). An earlier layout (fabric-route-9) failed flat timing by 12.8
       ps on the reset from the top's leaves into tile 0, which is not a
       tile-to-tile path and is now mended at the top.
   * - G3
     - The plan asked about 15% from every path class, but the local stages
       keep their 470 ps port delays and lose 26% (671 to 495 ps). The cones
       from ``cluster_peer_ready`` and ``cluster_in_valid`` into the clock-gate
       enables and the 4-bit credit counters were in no class that the plan
       speeds up.
     - medium
     - The local stages are a path class of their own with 495 ps, and on the
       SLVT and sizing list from the first placement at 1.0 ns.
     - Path classes of the fabric at 1.0 ns, at its first placement (run
       fabric-grt-1ghz-1) and at sign-off (flat timing at SS, and the
       fabric_1ghz sign-off run).
     - First placement +87.6 ps (ideal clocks), after the clock tree +11.6 ps
       with hold -41.2 ps at FF, global route +19.5 ps with hold +9.5 ps
       after the short-branch hold repair (fabric-grt-1ghz-2); on the routed
       1.0 GHz tile's views +12.6 ps at global route (fabric-grt-1ghz-4). At
       sign-off on the layout of record: +14.9 ps (``local4_in_flit[31]``
       into local stage 4, signoff-fabric_1ghz-8, SIGNOFF PASS) and +15.1 ps
       flat at SS. Met.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it is
   * - CI
     - ``make check`` on a clean checkout at commit 6dc9059. It runs every
       ``tile_tb`` and ``fabric_tb`` test on the RTL, ``make formal-mutants``,
       ``make xcheck`` and the early sign-off runs.
   * - signoff-tile-6
     - Sign-off run of record of the tile (tile-route-10), SIGNOFF PASS, from
       ``make signoff`` at commit 6dc9059. Its
       bench and gate-level checks run every ``tile_tb`` test on the RTL and
       on the synthesized and final netlists.
   * - signoff-fabric-5
     - Sign-off run of record of the fabric (fabric-route-6), SIGNOFF PASS,
       from the same ``make signoff``, with the same checks for every
       ``fabric_tb`` test.
   * - signoff-tile-9, signoff-fabric-8
     - Earlier sign-off runs of release 1.1 at 850 MHz, SIGNOFF PASS, on the
       layouts of ``make signoff`` at commit 0a13767 (tile-route-13,
       fabric-route-8), run at 6503886 (runs/make_signoff_0a13767.rst). Every
       figure equals signoff-tile-6's and signoff-fabric-5's.
   * - signoff-tile_1ghz-2, signoff-fabric_1ghz-2
     - The same layouts judged at 1.0 GHz in the same run, SIGNOFF OPEN on
       setup slack (and, at the fabric, on the tile's level).
   * - signoff-tile-10, signoff-tile_1ghz-3, signoff-fabric-9, signoff-fabric_1ghz-3
     - Earlier sign-off runs of release 1.1 at both grades, all SIGNOFF
       PASS, from ``make signoff`` at commit 05eef88 on the layout built at
       1.000 ns (tile-route-18, fabric-route-9); run record: make signoff of
       the 1.0 GHz layout of record.
   * - signoff-tile-12, signoff-tile_1ghz-5, signoff-fabric-11, signoff-fabric_1ghz-5
     - Sign-off runs of release 1.1's first layout at both grades, all
       SIGNOFF PASS, from the second ``make signoff`` at commit 9e66923 on
       the layout built at 1.000 ns with the reset into the tiles mended
       (tile-route-19, fabric-route-11); run record: make signoff with the
       reset into the tiles mended. The runs above from 05eef88 judged the
       layout before it.
   * - signoff-tile-14, signoff-tile_1ghz-7, signoff-fabric-13, signoff-fabric_1ghz-7
     - Sign-off runs of record of release 1.1 at both grades, all SIGNOFF
       PASS, from ``make signoff`` at commit 790e5c1 on the layout with the
       fabric's hold fixed at its cause (tile-route-21, the same database as
       tile-route-19, and fabric-route-13); run record: make signoff of the
       fabric built with hold at its cause.
   * - signoff-tile-15, signoff-tile_1ghz-8, signoff-fabric-14, signoff-fabric_1ghz-8
     - Sign-off runs of record of release 1.2 at both grades, all SIGNOFF
       PASS: the tile's from ``make signoff`` at commit 076d5b8 (tile-route-22,
       the same database as tile-route-19), the fabric's at bf55ab2 on that
       run's fabric-route-14, after its first fabric runs failed the
       crossings listing in shift; run record: make signoff with the local
       stage mended and scan_en timed in shift.
   * - models
     - The Murphi models run by ``model/run_models.sh``, the script of
       ``make model``, on 2026-12-21 on one thread instead of its four, with
       the limit per model raised from 300 s to 1,500 s. On one thread
       ``bridge.m`` and ``alloc.m`` took 357 to 503 s. All 15 runs ended as
       required. A fault variant must fail, and "fails as required" in the
       table means that it failed on the check named. The protocol models'
       notes describe each variant. ``make check`` now runs them too, on
       four threads with the same limit. Beside a routing run all 15 ended as
       required in 17 minutes, the longest (``bridge_power_up``) in 303 s.
