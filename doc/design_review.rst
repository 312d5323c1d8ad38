=========================
Twite-MCR design review
=========================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and worked only from the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show with a
failing case. The plan was fixed for every finding except R11. A second review
of the changed architecture found S1 to S5, and each of them was fixed.
The last column names the test or run that covers each case. Their results are
kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - On one input VC a head is dequeued and an arriving flit with an empty
       mask is dropped in the same cycle. Two credits are due, but the link
       carries one pulse per VC per cycle, so one is lost. After four such
       cycles the normal VC is dead. The initial grant collides with dequeues
       in the same way.
     - high
     - Each receiver VC counts the credits it owes (initial grant, dequeues,
       drops) and sends one pulse per cycle while the count is not zero.
     - tile_tb test=credits, credit conservation assertions in tile_tb and
       fabric_tb, Murphi link.m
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
     - Murphi escape.m, reference model self-test of the checker, fabric_tb
       test=escape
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
     - fabric_tb test=reset_link and test=reset_fabric, Murphi link.m and bridge.m
   * - R4
     - ``ready`` watched only the peer. After a link-only reset the bridge
       waits for tile 0 to raise ``ready`` again, which never happens, so the
       west output is dead. Granting on its own ``ready`` instead over-grants
       a sender that kept its count, and a grant of 16 wraps a 4-bit counter.
     - high
     - A direction is up only while both sides are ready. When down, the
       sender clears its counters and the receiver its owed counts. On coming
       up the receiver grants its free entries, at most 15 per VC.
     - fabric_tb test=reset_link (tile 0 west head blocked) and
       test=reset_fabric (outgoing link idle), tile_tb neighbor models granting
       15, Murphi link.m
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
     - signoff on the fabric: constrained, exceptions, crossings and slack in
       both modes at SS and FF. Run signoff-fabric-1: constrained, exceptions
       and crossings pass, setup passes (+6.6 ps at SS); hold misses by
       4.5 ps at FF on two scan inputs in clk, not on a crossing. Run
       signoff-fabric-2 (fabric-route-4): the same checks pass and setup
       passes; hold misses by 10.4 ps at FF on 7 link inputs into the west
       bridge, inside link_clk and not on a crossing. Run signoff-fabric-4
       (fabric-route-5, repeated clock trunks and the ECO stage): the same
       checks and slack pass at SS and FF in both modes, and flat timing
       passes (hold +4.1 ps at FF)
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
     - tile_tb test=config, fabric_tb test=config, Murphi alloc.m
   * - R7
     - The local stage adds two cycles to the cluster's credit loop, so a
       cluster sends only 4 flits in 6 cycles into the 4-entry local buffer
       (27.2 Gb/s, not 40.8). The tile bench, which has no stage, never shows
       it.
     - medium
     - The stage is elastic toward the tile. A 2-entry holding buffer and its
       own count of the tile's credits let it grant the cluster 6 normal
       credits.
     - fabric_tb test=stream (flits per cycle from cluster 0 to cluster 1)
   * - R8
     - Only ``peer_ready``, ``in_valid`` and ``out_credit`` of the unused
       south ports were tied, leaving ``south_in_vc`` and ``south_in_flit``
       undriven on all eight tiles (392 pins). The lookup reads the pins every
       cycle, so X spreads in simulation and floating inputs draw crowbar
       current in the tile center.
     - medium
     - Every south input is tied to 0 at the top, and an idle input does not
       toggle its read port.
     - four-state simulation of the fabric (Icarus), CI floorplan check of
       undriven instance inputs
   * - R9
     - A fabric about 420 um wide leaves its east edge 45 um beyond the last
       bump column against 25 um at the west, so end tile 3 and the east
       bridges see about twice the drop of tiles 1 and 2, and a grid sized on
       an inner tile fails at tiles 3 and 7. A 100 um tile pitch also needed
       an 88 um tile at 50% utilization.
     - medium
     - The fabric outline is a multiple of 50 um with the bumps centered, the
       top grid is sized from the worst tile, and the tile follows 54%.
     - signoff ir on the fabric with each tile at its own power, per-tile IR
       report of all eight tiles and the bridges. Run signoff-fabric-1 with
       make ir-tiles: every tile within 3% (worst u_tile0, VDD 2.778%, end
       tiles 3 and 7 at 2.680% and 2.564%), bridges at most 1.409%; signoff
       ir fails on VDD at 4.027% at a clock buffer of the top in the middle
       channel. Run signoff-fabric-2 (fabric-route-4, the channel's first
       rail given its via stacks): every tile within 3% (worst u_tile0, VDD
       2.780%, end tiles 3 and 7 at 2.684% and 2.568%), bridges at most
       1.415%; signoff ir reads VDD 1.809% at u_tile0 against 1.76%. Run
       signoff-fabric-4 (fabric-route-5, grid strengthened above M6, tiles at
       10.24 mW): signoff ir passes with VDD 1.14% and VSS 0.99%, and make
       ir-tiles reads every tile within 3% (worst u_tile4, VDD 1.892%, end
       tiles 0, 3, 4 and 7 the highest), bridges at most 0.924%
   * - R10
     - With the M6 bands at the outer sixths of the tile, the port buffers
       along the north and south edges lie under no M6, and their current
       climbs 14.7 um of base-density M5 (3.86 ohm/um). That is about 0.62%
       at 1.0 W/mm2 against the tile's 0.64%, and 1.0% without clock gating.
     - medium
     - Bands at H/6 to H/3 and 2H/3 to 5H/6, M5 at twice the density under
       the bands, and every buffer and table entry clock-gated by its write
       enable.
     - signoff ir on the tile at the tile virus, worst instance per rail with
       its position. Run signoff-tile-2: VDD 0.414% at ``_32544_`` (81.54,
       20.79 um), VSS 0.440% at a clock buffer (81.22, 30.24 um), against
       0.64%. tile-route-9 (10.24 mW with the stricter workload): VDD 0.374%
       at ``output325`` (81.68, 20.79 um), VSS 0.416% at a clock buffer (81.0,
       38.34 um), and the tile signs off
   * - R11
     - Choosing ``TABLE_DEPTH`` to come nearest the size estimate could be read
       as logic added to reach a size.
     - medium
     - No change. The requirements accept 16 to 40 entries after trial
       synthesis, and every entry is a group that the configuration can use.
     - first-synthesis run record (cells, area, arrival-path slack)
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
     - Murphi bridge.m (the handshake as built, one-sided resets at any point), fabric_tb
       test=reset_link and test=reset_fabric, signoff crossings on the fabric
   * - S2
     - A link layer that is not ready stops the link half from reading, the
       outgoing FIFOs fill, and credits stop returning to tile 3's east
       output while the bridge still shows it up. Heads with an east copy
       wait for good, and every tree through them stalls.
     - high
     - While the link-layer side is down and the bridge runs, the link half
       reads and discards its outgoing flits, so credits keep returning to
       the tile.
     - fabric_tb test=link_idle, Murphi link.m (link layer that stays down)
   * - S3
     - Cluster 0 sends two writes of one entry of router 3 on the normal VC.
       The first escapes at router 1, and at router 2 the second finds a
       normal credit while the first waits for an escape credit, so router 3
       keeps the older value.
     - medium
     - Interface rule: ordered configuration packets, and packets that
       depend on them, are injected on the escape VC, where they keep their
       order along a path (Twite-MCR interface, Configuration rules).
     - fabric_tb test=config (ordered writes and dependent spikes on the
       escape VC along tiles 0, 1 and 5)
   * - S4
     - A spike arrives right behind the configuration packet that creates its
       route, reads the still empty entry and is dropped on arrival before
       the write can refresh it.
     - high
     - A marked flit is never dropped on arrival. The empty-mask test applies
       to its refreshed route at the head.
     - tile_tb test=config (a spike right behind the write that creates its
       route, and a write that empties the route of a marked flit), Murphi
       alloc.m
   * - S5
     - A side lowers ``ready`` for one cycle while a flit and a credit pulse
       are in flight. The new grant counts the entry that the late flit
       fills, and the late pulse adds to it, so the sender holds more credits
       than the receiver has entries.
     - high
     - Minimum ready-low time of 16 cycles on every side, longer than any
       round trip, and stretched to 16 cycles at the local stage for a
       cluster that does not keep it.
     - fabric_tb test=ready_pulse, Murphi link.m (one-cycle ready-low pulse
       at the link layer)
