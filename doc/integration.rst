===========================
Twite-MCR integration notes
===========================

The fabric ``twite_fabric`` is a hard block of 450 x 200 um, and the chip
places four of them, one per quadrant. Each holds eight router tiles in two
rows, a link bridge at each end of each row and a register stage on every
local port. It meets the eight core clusters of its quadrant at ``local0_`` to
``local7_`` and the quadrant's link layer at ``row0_west_``, ``row0_east_``,
``row1_west_`` and ``row1_east_``. The design is described in Twite-MCR
specification and the ports and their protocol in Twite-MCR interface. These
notes give what the chip needs around the block.

The fabric handed over is fabric-route-14, built by ``make signoff`` at
commit 076d5b8 with ``clk`` at 1.000 ns on the tile tile-route-22. One layout
serves both speed grades. Its sign-off runs are signoff-fabric-14 at 850 MHz
and signoff-fabric_1ghz-8 at 1.0 GHz (the tile's are signoff-tile-15 and
signoff-tile_1ghz-8). Every figure below was read on that layout and those
runs, unless the text names another run, and a figure that differs by grade
is given for both.


Outline and pins
================

The die is 450.0 x 200.0 um, with the core 1.08 um inside every edge. The tiles
are 83.106 x 83.160 um and sit at x = 43.776, 136.896, 230.016 and 323.088 um,
row 0 at y = 11.616 um (R0) and row 1 at y = 104.784 um (MX). The channels
between them are 9.966 to 10.014 um wide. The bridges fill the regions west of
x = 43.776 um and east of x = 406.194 um, and the local stages fill the strips
below y = 11.616 um and above y = 187.944 um.

Every signal pin is 0.024 x 0.192 um at the die edge on a 0.048 um track, on
M5 along the north and south edges and on M4 along the west and east edges. A
local port's pins sit at the same x as its tile's local pins, so cluster K
abuts the fabric next to tile K. Row 1 is mirrored, which puts its tiles'
local pins, and so ``local4_`` to ``local7_``, on the north edge. A link port's
pins sit at the same y as the west or east pins of its end tile. The clocks,
resets, straps and the top's own scan pins are grouped at the middle of the
south and north edges, where the channel between columns 1 and 2 meets them.

Pin centres in fabric-route-14, as ``make fabric-pin-report`` reads them:

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 8 40

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``local0_`` to ``local3_``
     - 106 each
     - south
     - M5
     - x = 88.764 to 120.012, 181.884 to 213.132, 275.004 to 306.252 and
       368.076 to 399.324
   * - ``local4_`` to ``local7_``
     - 106 each
     - north
     - M5
     - the same x as ``local0_`` to ``local3_``
   * - ``row0_west_``, ``row1_west_``
     - 106 each
     - west
     - M4
     - y = 24.396 to 81.996 and 117.564 to 175.164
   * - ``row0_east_``, ``row1_east_``
     - 106 each
     - east
     - M4
     - the same y as the west ports
   * - ``scan_in``, ``scan_out`` bits 4k to 4k + 3 (tile k)
     - 8 a tile
     - south (k = 0 to 3), north (k = 4 to 7)
     - M5
     - beside the tile's local pins, x = 85.740 to 88.812, 178.860 to
       181.932, 271.980 to 275.052 and 365.052 to 368.124
   * - ``clk``, ``rst_n``, ``quadrant_id[1:0]``, ``scan_en``, ``scan_in`` and
       ``scan_out`` bits 32 and 33
     - 9
     - south
     - M5
     - x = 224.796 to 225.180
   * - ``link_clk``, ``link_rst_n``, ``scan_in`` and ``scan_out`` bits 34
       and 35
     - 6
     - north
     - M5
     - x = 224.892 to 225.132
   * - ``VDD``, ``VSS``
     - 18 each
     - top
     - M9
     - bump pins (see M7 to M9, power grid and bumps)

That is 1,351 signal pins. The ten signals behind each port prefix are listed
in Twite-MCR interface, Ports.


M6 bands for the quadrant buses
===============================

Each tile leaves a third of its M6 tracks to the top as two horizontal bands,
where it puts no M6 metal of its own. The fabric continues the bands across
its whole width as hard M6 obstructions from x = 0 to x = 450 um. The floorplan
takes each band from the gaps in the tile view's M6 obstructions and places it
over both rows, mirrored for row 1.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - From y (um)
     - To y (um)
     - Width (um)
     - Over
   * - 26.196
     - 39.696
     - 13.500
     - row 0, tile band 14.580 to 28.080
   * - 66.696
     - 80.196
     - 13.500
     - row 0, tile band 55.080 to 68.580
   * - 119.364
     - 132.864
     - 13.500
     - row 1, tile band 55.080 to 68.580
   * - 159.864
     - 173.364
     - 13.500
     - row 1, tile band 14.580 to 28.080

The plan puts the bands at H/6 to H/3 and 2H/3 to 5H/6 of the tile's 81.0 um
core, which is 14.58 to 28.08 um and 55.08 to 68.58 um of the tile, and the
routed tile keeps all of both bands free of M6.

Inside the bands the chip may route the quadrant buses on M6 from the west edge
to the east edge. Nothing else is open to it there:

- No via may go down to M5 or up to M7 inside the outline. M5 under the bands
  carries the tiles' supply straps at twice their base density, and M7 carries
  the fabric's straps and wiring.
- The fabric has no placement sites for the chip's cells, so a bus crosses the
  450 um without a repeater, and its timing must allow for that (see the wire
  figures below).
- Outside the bands, M6 belongs to the fabric (the tiles' straps and wiring,
  the top's own straps between the bands and 591.3 um of the top's wire in
  signoff-fabric-14).

The fabric's LEF from ``make fabric-views`` leaves the bands open on M6 and
obstructs the rest of the outline (see Hand-off views).

A band track is M6 at its minimum width of 32 nm on the 64 nm pitch, so each
13.5 um band holds 210 tracks. The figures below are for one track across the
whole 450 um, from the ASAP7 platform's layer table in OpenROAD-flow-scripts
(11.86 ohm/um and 0.176 fF/um on M6). The platform's extraction rules give the
same resistance. The capacitance is the layer table's average, so a track
between two switching neighbours in a full band will see more, and the chip
should time its buses from its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Per um
     - Across 450 um
   * - Resistance
     - 11.86 ohm
     - 5.34 kohm
   * - Capacitance
     - 0.176 fF
     - 79.3 fF
   * - RC product
     -
     - 423 ps
   * - Elmore delay of the wire itself (RC / 2)
     -
     - 212 ps
   * - 50% delay of the distributed line (0.38 RC)
     -
     - 161 ps

A driver and a load add their own terms to the Elmore delay: a driver of
output resistance R_d adds R_d x 79.3 fF, and a load of C_L adds 5.34 kohm x
C_L. A 1.5 kohm driver, for example, adds 119 ps, and a 2 fF load 11 ps, so
a bus bit driven from one edge to the other takes about 340 ps before its
receiver's own delay. That is a third of a 1.0 GHz cycle, so a bus that must
cross within a cycle needs its timing budgeted on the chip's side.


M7 to M9, power grid and bumps
==============================

Top signal routing uses M2 to M7. Clock nets are routed globally on M4 and
above, and reach the registers' clock pins through short M2 and M3 segments.
M7 is the fabric's top signal layer and is shared with its supply straps. It
carried 447.8 um of wire in signoff-fabric-14, 131.7 um of it in clock
trunks (``make fabric-pin-report``). M8 and M9 carry the grid alone. The chip routes nothing on M7, M8 or
M9 over the outline.

The grid of fabric-route-14:

.. list-table::
   :header-rows: 1
   :widths: 12 48 16 24

   * - Layer
     - Straps
     - Width (um)
     - Pitch of a VDD-VSS pair (um)
   * - M1, M2
     - rails of the top's own rows
     - 0.018
     - 0.54
   * - M5
     - over the top's own rows
     - 0.12
     - 2.16
   * - M6
     - over the top's own rows, between the bands only
     - 0.288
     - 4.32
   * - M7
     - vertical, eighteen pairs to a tile column, landing on the tiles' M6
       straps
     - 0.544
     - 5.172
   * - M8
     - horizontal, over the whole fabric
     - 2.0
     - 7.2
   * - M9
     - vertical, one pair under every bump column, centre lines 3 um either
       side of the bumps'
     - 2.0
     - 50

M8 and M9 are at the widest that the technology allows. The levels above M6
were strengthened after an earlier grid (nine M7 pairs to a tile column and
1.6 um M8 and M9 straps) dropped 1.809% of VDD at tile 0 against the fabric's
1.76% (see IR drop in the specification).

Supply comes from 36 bumps in a 50 um checkerboard, nine columns at x = 25 to
425 um and four rows at y = 25 to 175 um. VDD and VSS alternate, with the first
VDD at (25, 25) um, so a bump is VDD where its column and row numbers (from 0) add up to
an even number. Every bump is a pin on its own net's M9 strap, 16 um long and
centred on the bump. The VDD strap runs 3 um west of the bump centre and the
VSS strap 3 um east of it. The 16 um pad is assumed until the package drawing
gives it. Sign-off models each pad as five source points along its strap, 3 um
apart.

The outline is a whole number of bump pitches, with the bumps 25 um inside
every edge, so the fabric lands on the chip's bump grid in any orientation. A
copy in R0 or MY has VDD at its lower-left bump, because a bump row has an odd
count. A copy in MX or R180 has VSS there, because a bump column has four
bumps. The port sides mirror with the copy.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Sinks
   * - ``clk``
     - M5, south edge, x = 224.988 um
     - 1.176 ns (850 MHz) or 1.000 ns (1.0 GHz)
     - 10 ns
     - the eight tile clock pins and 5,523 registers of the top
   * - ``link_clk``
     - M5, north edge, x = 224.988 um
     - 1.000 ns
     - 10 ns
     - 3,779 registers of the bridge link halves

``link_clk`` is asynchronous to ``clk``, and only the bridges cross between
them. Both clocks must run whenever either runs. Both carry 35 ps setup and 10
ps hold uncertainty and 5% OCV derates.

Both trees are built inside the fabric, from the pin to every register. The
``clk`` root buffer sits at the fabric centre in the middle channel (x = 225 um,
y = 99.78 um). From it an H-tree runs along the middle channel to a branch
buffer between columns 0 and 1 and another between columns 2 and 3, and from
each branch to a leaf buffer at the clock pins of each column. Each leaf drives
the clock pins of the column's two tiles, which face each other across the
channel. Every trunk of the top, from the root to a branch, a leaf or a
regional tap, is a chain of BUFx12f repeaters at equal steps of at most 45 um
along a straight line, and the west and east halves are mirror images. The
top's own registers hang on four regional taps (the west and east bridges and
the south and north local-stage strips), each on its own trunk from the root,
and the tree builder builds a tree only below each tap. After the tree, delay
buffers ahead of the early branches bring every branch to the latest one of its
clock, with the tiles counted at the middle of their own insertion window from
the tile's timing view. ``link_clk`` has its own root just below the ``clk``
root and its own trunks to taps at the bridges, with one more tap for its
reset registers near the north edge (3 registers).

Arrivals from our flat timing (``make flat-timing``, every tile by its own
netlist and SPEF), the same at both grades. The arrival is the late arrival
at each register's clock pin, the tiles' registers included, and the skew is
its spread:

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 38 12 12

   * - Clock
     - Corner
     - Registers
     - Arrival min / mean / max (ps)
     - Skew (ps)
     - Limit (ps)
   * - ``clk``
     - SS
     - 34,947
     - 548.1 / 607.1 / 632.9
     - 84.9
     - 100
   * - ``clk``
     - FF
     - 34,947
     - 333.0 / 372.1 / 391.8
     - 58.8
     - 100
   * - ``link_clk``
     - SS
     - 3,779
     - 525.5 / 553.5 / 588.6
     - 63.0
     - 100
   * - ``link_clk``
     - FF
     - 3,779
     - 322.5 / 337.6 / 366.1
     - 43.6
     - 100

Sign-off gives the mean arrival at the top's own registers, which is the
reference of the port budgets below. It is 537.7 ps at SS and 330.9 ps at FF
for ``clk``, and 516.6 ps at SS and 315.5 ps at FF for ``link_clk``. The port
registers lie within 42.1 ps (``clk``) and 34.7 ps (``link_clk``) of that mean
at SS, against sign-off's limits of 58.8 ps for ``clk`` at 850 MHz and 50 ps
for ``clk`` at 1.0 GHz and for ``link_clk``. Sign-off's own skew figure for the
top's registers is 67.6 ps at SS.


Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized
once in its own clock by ``reset_sync`` (two flops, asynchronous assertion,
release on the second edge) and then passes a root register and one leaf
register for each destination, so the whole domain enters and leaves reset on
one edge.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Synchronizer and pipeline
     - Registers reset
   * - ``rst_n``
     - ``u_clk_reset_sync``, ``clk_rst_n_root_q``, eight tile leaves and four
       bridge leaves
     - every tile (synchronous reset), the local stage of tile K from tile K's
       leaf, and the clk halves of the bridges
   * - ``link_rst_n``
     - ``u_link_reset_sync``, ``link_rst_n_root_q``, four bridge leaves
     - the link halves of the bridges

Each half of a bridge also sees the other domain's reset leaf through a
``sync_cell`` of its own clock, and both halves follow a stop-then-clear
handshake, so neither clears its FIFO pointers while the other can still use
them. The reset inputs, the bridge phases and the Gray-coded FIFO counts are
bounded by a set_max_delay of 1.0 ns without clock latency and have no hold
check.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect at the ports
   * - ``rst_n`` alone
     - All group tables are emptied and every escape threshold returns to 32,
       so the fabric must be configured again. Every flit in the fabric is
       lost, including those in the bridge FIFOs in both directions. The
       bridge link halves stop and clear with the clk halves and resume only
       after ``rst_n`` is released. Every ``localK_ready`` and ``rowR_*_ready``
       stays low through the reset and for at least 16 cycles of its own clock
       after it. The bridges' clk halves come up a few cycles after the local
       ports, and a copy toward a row port accepted before that is lost.
   * - ``link_rst_n`` alone
     - The ``rowR_*_ready`` outputs go low, and the flits in the bridge FIFOs
       in both directions are lost. The tables and thresholds are kept, the
       local ports keep running, and copies toward a row port are discarded
       while it is down and until the bridge's clk half is up again, at most
       (1.0 ns + 20T - 18L) / T ``clk`` cycles after ``rowR_*_ready`` rises
       (T and L the ``clk`` and ``link_clk`` periods, 3 cycles at equal
       periods of 1.0 ns). After release each row port raises ``ready`` at least
       16 link cycles later and grants 12 normal and 4 escape credits.

No port accepts a transfer while the logic behind it is in reset, and a flit
offered in the first cycle after a reset ends is ignored and earns no credit.
Both clocks must run whenever either runs, and the chip must
hold each reset for at least 4 cycles of its own clock, so that the other
domain is sure to see it. The details are in Resets in the specification and in
Twite-MCR interface, Resets.


Port budgets
============

The input and output delays are set against the mean arrival of their clock
at the fabric's own registers (the tiles' registers are not counted), not
against the edge at the clock pin. The chip's tree must therefore clock a
cluster's or a link layer's port registers at the same time as the fabric's
own registers, which is the mean arrival given under Clocks after the edge at
the fabric's clock pin. Any offset from that comes out of the budget. The
straps and resets are the exception, and their 1.0 ns bound counts from the
edge at the pin. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs see a
load of 4 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 24 26

   * - Ports
     - Mode
     - Clock
     - Input and output delay
     - Left inside the fabric
   * - ``localK_*``
     - ``func``
     - ``clk``
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps, or 1,000 - 470 - 35 = 495 ps at 1.0 GHz
   * - ``rowR_*``
     - ``func``
     - ``link_clk``
     - 450 ps
     - 1,000 - 450 - 35 = 515 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 33
     - ``func``
     - ``clk``
     - 470.4 ps (40%), 400 ps at 1.0 GHz
     -
   * - ``scan_in``, ``scan_out`` bits 34 and 35
     - ``func``
     - ``link_clk``
     - 400 ps (40%)
     -
   * - ``scan_en``, ``quadrant_id``, ``rst_n``, ``link_rst_n``
     - ``func``
     -
     - set_max_delay 1.0 ns without clock latency, no hold check
     -
   * - every port of the domain
     - ``shift``
     - ``clk`` or ``link_clk``
     - 4.0 ns (40% of 10 ns)
     -

In ``shift`` the SDC holds ``rst_n`` and ``link_rst_n`` at 1. ``scan_en``
is timed there like the other ``clk`` inputs, so its window is given under
Scan.

Results at the ports in signoff-fabric-14 (850 MHz) and
signoff-fabric_1ghz-8 (1.0 GHz):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Check
     - 850 MHz
     - 1.0 GHz
     - Path
   * - input setup at SS, ``func``
     - +27.9 ps
     - +27.9 ps
     - ``row0_east_in_valid`` into the east bridge's inbound FIFO count
   * - input setup at SS, ``func``, ``clk``
     - +190.9 ps
     - +14.9 ps
     - ``local4_in_flit[31]`` into local stage 4's holding register
   * - input hold at FF, ``func`` and ``shift``
     - +4.6 ps
     - +4.6 ps
     - ``local5_peer_ready`` into local stage 5's ready hold count
   * - output setup at SS
     - +259.5 ps
     - +200.3 ps
     - ``row0_west_out_flit[34]`` at 850 MHz, ``scan_out[3]`` from tile 0
       at 1.0 GHz
   * - output hold at FF
     - +33.2 ps
     - +33.2 ps
     - ``local1_out_flit[46]``
   * - ``scan_en`` setup at SS, ``shift``
     - +4,877.8 ps
     - the same
     - into a clock gate of local stage 7
   * - ``scan_en`` hold at FF, ``shift``
     - +22.9 ps
     - the same
     - into the scan enable of local stage 0's ready hold count
   * - output setup at SS, ``shift``
     - +5,600 ps
     - the same
     - ``scan_out[3]`` from tile 0

Beyond timing, a cluster or link layer must drive its flits and credit pulses
from registers, grant at most 15 credits per VC and hold ``ready`` low for at
least 16 cycles after its own reset. A cluster must grant at least 6 normal
credits for full rate, and a link layer at least its own credit loop in
``link_clk`` cycles (Twite-MCR interface, Credit links).


Tied-off ports and straps
=========================

The tiles' south ports face no neighbour, and they never reach the fabric's
pins. Every south input of every tile is tied to 0 at the top
(``south_peer_ready``, ``south_in_valid``, ``south_in_vc``,
``south_in_flit[47:0]`` and ``south_out_credit[1:0]``), and the south outputs
are left open. A south output is therefore always down, and a copy toward it is
discarded. The ties take 458 tie cells (run fabric-place-450). The flit
registers behind the tied inputs sit behind clock gates that never open, so our
flat timing counts their 2,304 clock pins apart.

``quadrant_id[1:0]`` is a strap that forms the upper bits of every router ID,
and tile k has ``router_id`` = {``quadrant_id``, k}. It is static in operation
and may change only while the fabric is held in reset. It is bounded like an
asynchronous input, and sign-off lists it as a static crossing into the tiles'
``router_id``. It is meant for the quadrant's position (0 to 3), which makes
every router ID on the chip distinct.


Scan
====

The fabric has full scan with clock gating and 36 chains, none of which crosses
a clock domain. ``scan_en`` drives the scan enable of every scan flop and the
test enable of every clock gate. It is held low in ``func``. In test, both
clocks run at 10 ns with their rising edges together at the pins, and
``scan_en`` is high while the chains shift and low for capture. It may change
only from 0 to 4.0 ns after a rising edge, counted from the mean arrival of
``clk`` at the fabric's own registers (537.7 ps after the edge at the
``clk`` pin at SS and 330.9 ps at FF), so it holds its value over the
last 6.0 ns before every edge. Sign-off times the step in ``shift``,
setup and hold, into every scan flop and clock gate of both clocks and into
the tiles (results under Port budgets). The chains are stitched by location
after global placement and reordered after the clock tree to visit their flops
leaf net by leaf net, so the order of the flops within a chain is taken from
the scan-inserted netlist.

Lengths from ``make scan-fabric`` on the routed netlist:

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 26

   * - Chains
     - Clock
     - Registers
     - Flops
   * - 4k to 4k + 3
     - ``clk``
     - tile k
     - 991, 992, 991, 992
   * - 32
     - ``clk``
     - clk halves of the west bridges, local stages 0, 1, 4 and 5, and their
       reset leaves
     - 2,760
   * - 33
     - ``clk``
     - clk halves of the east bridges, local stages 2, 3, 6 and 7, their
       reset leaves and the reset root
     - 2,761
   * - 34
     - ``link_clk``
     - link halves of the west bridges and their reset leaves
     - 1,888
   * - 35
     - ``link_clk``
     - link halves of the east bridges, their reset leaves and the reset root
     - 1,889

The longest chain sets the shift time, 2,761 cycles or 27.6 us at 100 MHz per
load. The four flops of the two reset synchronizers have an asynchronous reset
and no scan twin, and they are left out of the chains. No synchronizer first
stage is at the end of a chain.


Configuration rules
===================

The hardware does not check these rules, so software must keep them. They are
stated in full in Twite-MCR interface, Configuration rules, and explained under
Configuration in the specification.

- After ``rst_n`` every table is empty. A router is first reached from its own
  local port, or from a row port for tiles 0, 3, 4 and 7, and further routers
  through groups that earlier writes have created.
- Escape trees follow dimension order (along the row to the destination's
  column, then north across to the other row, then out). Every branch of a
  normal tree must also be the first dimension-order hop toward every
  destination below it, and the escape tree reached through it must deliver to
  exactly the same destinations. A normal tree built along dimension order,
  with escape masks equal to its normal masks, keeps this rule.
- Configuration packets whose order matters, and the packets that depend on
  them, are injected on the escape VC, because a normal flit can move to the
  escape VC at any router and be overtaken. Packets for the router at the entry
  point itself may use either VC, as long as all of them use the same one.
- A new entry is written with its next group IDs (operation 1) before its masks
  (operation 0), so that it stays empty until it is complete.
- ``TABLE_DEPTH`` is 25, so group IDs 25 to 63 always read an empty entry. A
  south bit in a mask delivers nothing, since every south output is down.


Power and IR drop
=================

Power is taken at SS over the window of the fabric bench's power virus in which
every connected output sends a flit each cycle (524.8 to 2,880.8 ns, 2,356 ns).
The activity comes from a simulation without cell delays, so glitch power is
left out. The sign-off figure counts each tile at the power of the tile's own
workload run, which drives all five of its ports at full rate with every
payload bit inverted from flit to flit. Our flat power script (``make
fabric-power``) simulates the fabric's routed netlist with the eight tiles'
routed netlists in place, so every placed tile is timed with the activity that
it really sees. It runs both the virus and the sustained workload, which is
the virus traffic at the rated throughput (every connected tile output busy in
every cycle) with random payloads, so each payload bit changes between
consecutive flits with a probability of one half.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - 850 MHz
     - 1.0 GHz
   * - fabric at the power virus, sign-off (signoff-fabric-14 and
       signoff-fabric_1ghz-8)
     - 100.69 mW
     - 117.26 mW
   * - of which the eight tiles, each at its own workload run
       (signoff-tile-15 and signoff-tile_1ghz-8)
     - 82.32 mW (8 x 10.29 mW)
     - 96.27 mW (8 x 12.03 mW)
   * - of which the top's own cells
     - 18.37 mW (clock 6.21, sequential 7.00, combinational 5.16)
     - 20.99 mW (clock 6.99, sequential 8.08, combinational 5.92)
   * - IR load, 1.25 times the virus
     - 125.9 mW
     - 146.6 mW
   * - fabric at the power virus, tiles flat (``make fabric-power``)
     - 88.09 mW (tiles 8.65 to 8.77 mW each, top's own cells 18.47 mW)
     - 102.38 mW (tiles 10.10 to 10.23 mW each, top's own cells 21.12 mW)
   * - fabric at the sustained workload, tiles flat
     - 76.65 mW (tiles 7.69 to 7.77 mW each, top's own cells 14.87 mW)
     - 88.94 mW (tiles 8.97 to 9.06 mW each, top's own cells 16.88 mW)

At 850 MHz the sustained workload draws 87% of the flat virus figure and
76% of the sign-off figure. Of the 11.4 mW between the two flat figures, 7.8
mW fall in the tiles (about 1 mW each) and 3.6 mW in the top's own cells,
whose bridge FIFOs and local stages hold the payloads. In the flat virus each placed tile
draws less than the tile's own run, which drives all five ports, while a
placed tile has at most four connected and its south inputs tied off. The
sign-off figure and the IR load built on it are therefore upper bounds. The
flat script reads the flow's parasitics of both levels
(``6_final.spef``) rather than sign-off's extraction, and its top's own
figure at the virus (18.47 mW at 850 MHz) lies within 0.6% of sign-off's.
The flat figures come from the ``make signoff`` at 076d5b8.

The IR limit is 3% of the supply per rail at 1.25 times the virus power, at
every instance of every placed tile. It is shared between the tile's own grid
(0.8%) and the fabric grid from the bumps to the tile pins (2.2%), which at the
virus power itself is 0.64% and 1.76% (see IR drop in the specification).

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Check
     - Limit
     - Result
     - Run
   * - fabric grid, VDD, worst instance at the virus power
     - 1.76%
     - 1.146% (7.22 mV) at 850 MHz and 1.339% (8.43 mV) at 1.0 GHz, at
       ``u_tile4`` (85.3, 146.2 um)
     - signoff-fabric-14, signoff-fabric_1ghz-8
   * - fabric grid, VSS
     - 1.76%
     - 0.998% (6.29 mV) and 1.166% (7.34 mV), at ``u_tile7`` (364.6, 146.6
       um)
     - the same
   * - each placed tile, fabric and tile drop together, 1.25 times the virus
     - 3%
     - at 850 MHz VDD 1.930% at ``u_tile4`` (9.03 mV from the fabric, 3.13 mV
       from the tile), VSS 1.764% at ``u_tile7``, the top's own cells at most
       1.065%. At 1.0 GHz VDD 2.256% at ``u_tile4`` (10.54 and 3.67 mV), VSS
       2.063% at ``u_tile7``, the top's own cells at most 1.246%
     - ``make ir-tiles`` on the four sign-off runs
   * - tile's own grid at its workload power
     - 0.64%
     - VDD 0.397%, VSS 0.413% at 850 MHz; VDD 0.466%, VSS 0.484% at 1.0 GHz
     - signoff-tile-15, signoff-tile_1ghz-8


Hand-off views
==============

``make handoff`` collects what the chip receives under ``build/handoff``, one
folder for each level (``tile/`` and ``fabric/``). Every view comes from the
routed database of its level (``6_final.odb``), the one its sign-off run
judged, so the target runs after ``make signoff``. ``HANDOFF`` moves the
output and ``HANDOFF_TILE_VIEWS`` and ``HANDOFF_FABRIC_VIEWS`` name the views
folders it takes from.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - Read back
   * - ``twite_L.gds``
     - layout, the fabric's with the routed tile merged in
     - KLayout: the only top cell is ``twite_L`` and spans exactly the LEF's
       SIZE from the origin, and in the fabric every ``twite_tile`` has
       shapes and spans the tile LEF's SIZE
   * - ``twite_L.lef``
     - abstract with the M6 bands open
     - OpenROAD ``read_lef``: class BLOCK, size, every pin with a shape,
       VDD and VSS, and exactly 2 (tile) or 4 (fabric) M6 bands open across
       the whole width
   * - ``twite_L.v``
     - scan-inserted netlist
     - OpenSTA ``link_design`` with the ASAP7 NLDM libraries of the corner
       and, for the fabric, the tile's Liberty of the corner
   * - ``twite_L_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, each corner written in a session of its own from an SDC
       without driving cells
     - OpenSTA: cell ``twite_L`` with a pin of the same name and direction
       for every port of the netlist
   * - ``twite_L_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off run's extraction
     - OpenSTA ``read_spef`` on the linked netlist: every net with a load is
       annotated
   * - ``twite_L_func.sdc``, ``twite_L_shift.sdc``, ``twite_L_func_1ghz.sdc``,
       ``twite_L_shift_1ghz.sdc``
     - constraints of each mode at 850 MHz and at 1.0 GHz, written by
       ``write_sdc`` on the routed layout
     - OpenSTA ``read_sdc`` without a warning, then ``report_checks``
   * - ``MANIFEST.txt``
     - every file with its size, sha256 checksum, source and read-back
       result, the commit and whether the working tree differs from it
     -

Here ``L`` is ``tile`` or ``fabric``. The OpenSTA read-back runs one session
for each corner in ``func`` and one at SS in ``shift``. Any read-back that
fails or cannot run stops the target before the manifest is written. The
logs are kept in ``build/handoff/readback``.

The fabric's LEF obstructs M1 to M5, M7 to M9 and the threshold-voltage
implant layers over the whole outline. On M6 it obstructs everything outside
the four bands of the table under M6 bands for the quadrant buses. The bands
are taken from the floorplan's M6 obstructions, and ``make fabric-views``
stops if any M6 shape of the top (wire, via, strap or pin) or of a placed
tile's abstract lies in one.

Note the following when using the views:

- The ASAP7 extraction rules have a single RC corner, so the three SPEF files
  of a level hold the same extraction. On the current layouts it also equals the flow's own
  ``6_final.spef`` apart from its date line.
- Each SDC keeps the mean-arrival register that the port budgets count from
  as a ``-reference_pin`` (see Port budgets). It was chosen with SS and FF
  loaded. Times are in ps and capacitances in fF, as in the ASAP7 libraries,
  and the files carry no ``set_units``.
- ``write_timing_model`` gives VDD and VSS in the Liberty files as plain input
  pins rather than supply pins.
- The final stages stream a GDS only when their inputs change, so the
  hand-off copies the GDS files that sign-off read.
- The fabric is placed and routed against the tile views that were current
  when its flow started. The manifest says whether those equal the tile views
  handed over. Where they differ, the fabric's Liberty and its sign-off rest
  on the older tile timing. In the release they are equal, since the fabric
  starts from the committed tile views and sign-off checks that the tile's
  flow rebuilds them unchanged.


Open items
==========

- Dynamic IR drop and electromigration are not analysed (Twite-MCR static IR
  drop, What the figure rests on).
