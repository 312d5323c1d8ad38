=======================
Twite-MCR specification
=======================

Twite-MCR is the multicast spike routing fabric of one quadrant of the neural
inference processor, built in ASAP7 for an 850 MHz fabric clock. It has two
levels. The router tile ``twite_tile`` (level ``tile``) is hardened once and
placed eight times. The fabric top ``twite_fabric`` (level ``fabric``) holds
the eight tiles in a 2x4 mesh, a link bridge at each end of each row and a
register stage on each local port. There are no macros.

A core cluster sends a spike as one 48-bit flit. The group ID in the flit
indexes the group table of the router it enters, and the table entry says which
outputs get a copy and which group ID each copy carries to the next router. The
copies fork independently, so a spike reaches every cluster and link port of
its tree as a multicast without any branch waiting for another. The ports and
registers are specified in Twite-MCR interface, and the faults found in the
architecture, with their fixes, are listed in Twite-MCR design review.

The RTL is frozen at commit ed85924, the last commit that changed ``rtl/``.
None of the runs since then has called for an RTL change: the tile's full
sign-off run passed its bench, gate-level simulation, equivalence and
crossings checks, and the fabric's setup at global route, 48.6 ps short in
run fabric-route-1, was met by placement and synthesis settings alone in run
fabric-route-3. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit.

Tile k sits at row k / 4 and column k mod 4, with column 0 at the west end and
row 0 at the bottom. Row 1 is placed mirrored about the x axis (MX), so the
north ports of the two rows face each other across the middle channel.

::

                  local4        local5        local6        local7
                    |             |             |             |
   row1_west ==B== [4] ======== [5] ======== [6] ======== [7] ==B== row1_east
                    N             N             N             N
                    |             |             |             |
                    N             N             N             N
   row0_west ==B== [0] ======== [1] ======== [2] ======== [3] ==B== row0_east
                    |             |             |             |
                  local0        local1        local2        local3

   [k] router tile k    B link bridge    | local stage or north-north link


Packets and links
=================

A flit is 48 bits: group ID [47:42], type [41:40] and payload [39:0]. Type 1 is
a configuration packet. Types 0, 2 and 3 are routed as spikes, and the fabric
never looks at their payload.

Every link in the fabric and at its ports is the same credit link, one per
direction of a port, with two virtual channels (VC 0 normal, VC 1 escape). The
sender keeps a 4-bit credit counter per VC and sends a flit only against a
credit. The receiver keeps a count of the credits it owes per VC. The count is
loaded with the free entries when the link comes up, and every dequeue and
every dropped flit adds one to it. While it is non-zero the receiver sends one
credit pulse per cycle on that VC. Because freed entries are counted rather
than signaled, a drop and a dequeue in the same cycle cost nothing extra, and
the sender never needs to know the receiver's depth. A receiver grants at most
15 credits per VC, the largest value that the sender's counter holds.

Each side of a port drives ``ready`` and sees its partner's ``peer_ready``. A
direction is up while both are high. While it is down the sender holds its
counters at zero and sends nothing, and the receiver ignores ``valid`` and
holds its owed counts at zero. A replica whose output is down is discarded at
once, so a port whose partner is dead or in reset never stalls the fabric. The
exact rules are given in Twite-MCR interface, Credit links.


Router tile
===========

Pipeline
--------

The tile has two stages, and every output sends at most one flit per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Operation
   * - t
     - Arrival. The flit is at the input pins. Its group ID indexes the group
       table through that input's own read port. The flit is written into its
       VC buffer (normal 4 entries, escape 2) together with its route, or it is
       dropped.
   * - t + 1
     - Allocation and traversal. Each output arbitrates among the ten VC heads.
       A grant clears the head's pending bit, takes the output's credit, selects
       the crossbar input and loads the output register, all in this cycle.
   * - t + 2
     - The flit is at the output pins.

The hop latency is therefore 2 cycles against the bound of 5. The three spare
cycles cannot be spent, because the credit loop between two tiles takes exactly
4 cycles, which equals the depth of the normal buffer (see Credit round trips
and buffer depths). A third stage anywhere on that loop would leave a mesh link
below one flit per cycle. Each tile moves up to 5 outputs x 48 bits x 0.85 GHz
= 204 Gb/s.

The route stored with a flit is the output mask of its own VC (normal mask for
VC 0, escape mask for VC 1) and the four next group IDs. A flit whose mask is
empty is dropped on arrival and its credit is owed at once. This covers a group
ID at or above ``TABLE_DEPTH`` and every group of a table that was never
written. Two kinds of flit are never dropped on arrival: a configuration packet
addressed to this router, and a flit marked as waiting for such a packet (see
Per-input write order). An input that is idle does not toggle its read port,
because every sender holds ``out_flit`` while ``out_valid`` is low.

Allocation
----------

Each output runs its own round-robin arbiter over the ten VC heads, numbered 2
x input + VC. The pointer moves past the winner. A head requests an output when
the output's bit is set in its pending mask, the output is up, the head is
neither a configuration packet for this router nor marked (see Per-input write
order), and the output has a credit for the VC that the head would use. An
escape head uses only escape credits. A normal head uses a normal credit, or an
escape credit once it is escape-eligible, and the normal VC is taken when both
are possible.

A grant, in the same cycle, clears the head's pending bit, decrements that VC's
counter, steers the output's 10:1 crossbar multiplexer and loads the output
register. A mesh output carries ``next_<output>`` as the group ID, and the
local output keeps the flit's group ID. When a head's pending mask, after the
grants of the cycle and ANDed with the up mask of the outputs, is empty, the
head is dequeued and one credit is owed for its VC. A replica toward an output
that is down is discarded in this way. This is the one-cycle allocation loop of
the requirements: round-robin arbitration, credit check and mask update are one
combinational path from registered state back into the head and counter
registers.

Escape channel
--------------

Every normal head has an 8-bit saturating blocked counter. It is cleared when
the head changes and counts every cycle in which the head is unmarked and has a
pending replica toward an up output that was not granted. Once the count
reaches the threshold (8-bit register, reset value 32), the head is escape-
eligible, and each of its remaining replicas may also be granted on the escape
VC of the same output, with the same rewritten group ID. Downstream the replica
is routed by the escape mask of its group and stays on the escape channel.
Escape heads only request escape VCs. With a threshold of 0 every normal head
is eligible from its first cycle.

The escape channel has 2 credits on a 4-cycle loop, so it runs at half rate.
That is enough for a deadlock escape. Its freedom from deadlock rests on the
configuration. Escape trees follow dimension order (along the row to the
destination's column, then north across to the destination's row, then out),
which makes the escape channel's buffer dependencies acyclic. Because an
escaped replica keeps the output that its normal branch chose, every normal
branch must also be the first dimension-order hop toward every destination
below it, and the escape tree reached through that branch must deliver to
exactly the same destinations. This is rule R2 of Twite-MCR interface,
Configuration rules. The hardware does not check it. The reference model's
configuration generator builds trees that keep it, and its checker reports a
tree that breaks it.

Configuration
-------------

Configuration packets write the group table and the escape threshold in band. A
packet is addressed to this router when its type is 1 and payload [39:35]
equals ``router_id`` ({``quadrant_id``, tile index}). Such a packet is not
routed. Instead its head requests the single table write port, which is granted
round robin among the five inputs. At the grant the table (or the threshold) is
written at the clock edge and the packet is dequeued with its credit owed. A
configuration packet addressed to another router is routed as a spike by its
group ID. The packet format and the operations are given in Twite-MCR
interface, Configuration packet.

After reset every table is empty. A router is first reached from its own local
port, or from a link port at the row ends, and further routers are reached
through groups that the first writes have created.

A normal flit can move to the escape VC at any router, so of two packets that
enter on the normal VC the second can overtake the first on the way (case S3).
Configuration packets whose order matters, and packets that depend on them,
must therefore be injected on the escape VC. A flit stays on the escape VC once
it is there, so these packets keep their order along a path. Packets for the
router at the entry point itself may use either VC, as long as all of them use
the same one (Twite-MCR interface, Configuration rules).

Writes from one input happen in arrival order. Each input keeps a 6-entry FIFO
of the VCs of its accepted configuration packets, and only the configuration
head whose VC is at the front of that FIFO may request the write port. Six
entries hold every configuration packet that the input's buffers (4 + 2) can
hold. Order between inputs is free.

Per-input write order
---------------------

A flit that arrives on an input after a configuration packet addressed to this
router on that input must be routed by the table as that packet left it. The
flit looked the table up on arrival, while the packet was still buffered ahead
of it, so its stored route may be stale. We refresh it by forwarding from the
write, and we chose this over a second lookup at the head, which would need a
further table read port for each of the ten heads.

The write granted in cycle g is kept for one cycle in the register ``W_q``
({valid, input, op, index, data}). Each input counts in ``cfg_pending`` the
configuration packets it has accepted whose ``W_q`` cycle has not yet passed. A
flit arriving on input i is stored with
``ahead = cfg_pending[i] - (W_q.valid & W_q.input == i)``. A flit with ahead
not zero is marked and is never dropped on arrival. A marked spike requests no
output. A marked configuration packet (one that arrived behind another on the
same input) requests the write port as soon as it is the head of the VC at the
front of the order FIFO, before its ahead count reaches zero. In every cycle in
which ``W_q`` holds a write from input i, every marked entry of input i counts
ahead down by one. If the entry's group ID equals ``W_q.index`` and the index
is below ``TABLE_DEPTH``, its stored route is refreshed from ``W_q.data``.
Operation 0 replaces the mask (the normal mask for a VC 0 entry, the escape
mask for a VC 1 entry), operation 1 replaces the four next IDs, and operations
2 and 3 refresh nothing. When ahead reaches zero the flit is allocated as
usual. If its refreshed mask is empty, it is dropped at the head in the cycle
after ``W_q`` (cycle 3 of the example below) with its credit owed, and the
pulse leaves in the next cycle.

For example, take cluster 0 writing the masks of router 0, entry 5, and sending
a spike on group 5 right behind the packet.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Configuration packet C
     - Spike S on group 5
   * - 0
     - Arrives, is accepted, ``cfg_pending[local]`` becomes 1.
     -
   * - 1
     - Is the head and is granted the write port. Entry 5 is written at the
       end of the cycle.
     - Arrives and reads the old (empty) entry 5. Stored with ahead = 1, so it
       is not dropped.
   * - 2
     - ``W_q`` holds the write. ``cfg_pending[local]`` returns to 0.
     - Ahead becomes 0 and the mask is refreshed from ``W_q.data``.
   * - 3
     -
     - Requests its outputs with the new mask.

A flit arriving in cycle 2 gets ahead = 1 - 1 = 0 and reads the new table
directly, because the table was written one cycle before ``W_q``. A flit behind
a configuration packet is thus delayed by at most one cycle beyond the packet's
own wait for the write port.

The cost is per buffer entry (30 in a tile) a 3-bit ahead count, a 6-bit
comparator of the group ID against ``W_q.index`` and refresh multiplexers on
the 29 bits of the stored route, plus ``W_q`` (36 bits) and a 3-bit
``cfg_pending`` counter per input. That is 90 + 36 + 15 = 141 flops, 30
comparators and 30 x 29 = 870 multiplexer bits a tile. At about 8 cells a
comparator and 4 for each ahead decrement we estimate 141 + 240 + 870 + 120,
about 1,400 cells, some 5% of the tile. Three bits suffice for ahead, because
an input holds at most 6 flits, so at most 5 configuration packets can be
buffered ahead of a flit, and one more can be in ``W_q``.

Reset and ready
---------------

``rst_n`` of the tile is synchronous and active low. Reset empties the buffers
and the table, sets the threshold to 32 and clears the credit counters, owed
counts, blocked counters, ``cfg_pending``, the output registers (valid, VC and
flit) and the round-robin pointers. All five ``P_ready`` outputs come from one
register, which is low in reset and for 16 cycles after ``rst_n`` is released
(``READY_HOLD``). No input accepts a flit and no output sends one until then.

Clock gating
------------

Every buffer entry and every table entry is written through its own clock gate
(the ``clock_gate`` wrapper of ``ICGx1_ASAP7_75t_L``), enabled by that entry's
write or refresh enable or by reset, with ``scan_en`` as the test enable. The
flit fields of the output registers are gated by their load enable. That makes
30 + 32 + 5 = 67 clock gates a tile at 32 table entries. An idle entry draws no
clock power, which keeps the port buffers along the tile edges, where the M6
bands leave the grid thin, within the tile's IR share.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``input_port`` (x5)
     - VC buffers with stored routes, pending masks, blocked counter, ahead
       counts, owed credits, configuration order FIFO, ready and up
   * - ``group_table``
     - flop array of ``TABLE_DEPTH`` entries of 34 bits, five read ports and
       one write port
   * - ``switch_allocator``
     - five output arbiters and the write-port arbiter, credit check, escape
       eligibility, mask update
   * - ``crossbar``
     - five 10:1 multiplexers of 48 bits with group ID rewrite
   * - ``output_port`` (x5)
     - output register and credit counters
   * - ``config_unit``
     - packet decode, ``W_q``, threshold register
   * - ``clock_gate``
     - wrapper of the ASAP7 integrated clock gate

``TABLE_DEPTH`` is 25. It was set after the first synthesis, within the
accepted 16 to 40, as the depth that comes nearest 26,000 cells a tile (25,995
cells and 3,250.5 um2 at 25, against 28,993 cells at the planned 32; run
tile-depth-scan). Every entry is a group that the configuration can use, and
throughput does not depend on it. Group IDs 25 to 63 read an empty entry.


Fabric top
==========

Connections
-----------

Tile (r, c) east connects to tile (r, c + 1) west, and tile k north connects to
tile k + 4 north for k = 0 to 3. The west port of tile (r, 0) and the east port
of tile (r, 3) go through a link bridge to ``rowR_west_`` and ``rowR_east_``.
Each local port goes through a local stage to ``localK_``. Every south input of
every tile is tied to 0 at the top (``peer_ready``, ``in_valid``, ``in_vc``,
``in_flit`` and ``out_credit``), so the south outputs are always down and a
replica toward them is discarded. The south outputs are left unconnected.
``router_id`` of tile k is {``quadrant_id``, k}.

Without contention a flit takes 2 + 2n cycles from a ``localK_`` input pin to a
``localJ_`` output pin through n tiles, one cycle in each local stage and two
in each tile. From local0 to local7 (tiles 0, 1, 2, 3 and 7) that is 12 cycles.

Local stages
------------

A local stage registers every signal of both directions once. Seen from the
cluster it adds two cycles to every credit loop through it.

Toward the cluster the stage is a plain register stage. The tile counts the
cluster's credits, and its loop through the stage takes 6 cycles, so the
cluster must grant at least 6 normal credits for full rate.

Toward the tile the stage is elastic on the normal VC, so that a cluster can
inject one flit per cycle into the 4-entry local buffer. The stage keeps its
own count of the tile's normal credits and sends a normal flit to the tile
whenever it holds one. A normal flit that finds no tile credit waits in a
2-entry holding buffer. It owes the cluster a normal credit for every free
holding entry and every tile credit in hand that the cluster does not already
hold, 4 + 2 = 6 in all. Escape flits and escape credits pass through,
registered once, so the cluster holds the tile's 2 escape credits and an escape
flit always finds room at the tile. An escape flit takes the stage's output
register ahead of a waiting normal flit. Escape flits arrive at most twice in
six cycles, so a waiting normal flit is never held back for long. Order within
a VC is kept and order between the VCs is not.

The stage drives one ``ready`` toward both sides. It is high only while the
registered ``ready`` of both the tile and the cluster is high, and once either
falls, or the stage leaves reset, it stays low for at least 16 cycles. While it
is low the stage drops the flits it holds. A register toward a side is loaded
only while that side's direction is up, so from the cycle after a side lowers
its ``ready`` no flit or credit pulse reaches it, and what the other side sent
in that cycle is dropped. This stretches a short ready-low
pulse from a cluster to the minimum ready-low time (case S5 of Twite-MCR design
review), and a cluster that is not ready takes the tile's local port down in
both directions.


Link bridges
------------

A link bridge has a clk half facing the tile and a link half facing the link
layer. It holds a dual-clock FIFO for each direction and VC (normal 12 entries,
escape 4), with Gray-coded pointers crossing through ``sync_cell`` wrappers.
The FIFO storage is written in the writing domain and its words are read
across the domains. Each half is an ordinary side of its link, with its own
``ready``, owed counts and credit counters, and the FIFO depth is the credit
grant of the writing half. When both of its FIFOs can send, a half alternates
between the VCs.

While a half is running with its own ``ready`` high and its peer's ``ready``
is low, it reads and discards the flits of the FIFOs that it sends from. At the
link half this keeps credits returning to the tile, so a link layer that is not
ready cannot stall the fabric (case S2).

Resets
------

``rst_n`` is synchronized in ``clk`` by ``reset_sync`` (asynchronous assertion,
synchronous release) and distributed through a registered pipeline of equal
depth to every tile's ``rst_n`` and every top register in ``clk``, so the whole
clk domain enters and leaves reset on one edge. ``link_rst_n`` is handled in
the same way in ``link_clk`` for the link halves of the bridges. Every register
behind the pipelines is reset synchronously.

Each half of a bridge is reset only through its own domain's pipeline, and each
domain's reset is also synchronized into the other domain by ``sync_cell``. The
halves then follow a stop-then-clear handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Phase of a half
     - Behavior
     - Leaves when
   * - running
     - normal operation, ``ready`` high from 17 cycles of its own clock
       after it entered this phase
     - its own reset, the other domain's reset (synchronized) or the other
       half's stop is seen
   * - stopped
     - ``ready`` low, no FIFO reads or writes, flits that reach it dropped,
       credits and owed counts held at 0
     - the other half is seen to have stopped, and then it clears its
       pointers
   * - cleared
     - as stopped, with its pointers at zero
     - both resets are released and the other half is seen to have cleared
   * - resuming
     - as cleared
     - the other half is seen to have left the cleared phase, or a new reset
       of its own arrives (which passes through running and stops at once)

Each half passes its phase to the other through a ``sync_cell``, Gray coded so
that the other half never sees a false phase.

A half never clears a pointer while the other half can still read or write
through it, which was the fault of cases R3 and S1. No FIFO is read or written
until a half's ``ready`` is high again, 17 cycles of its own clock after it
resumes. A half's owed credits are the free space seen through the read-count
synchronizer minus the credits it has granted, both held while its link is
down.

The phase registers, pointers, word selects and synchronizers have no reset.
At power-up the handshake takes both halves through the cleared phase before
either raises ``ready``, provided every bridge reset lasts at least two edges
of its clock. ``reset_sync`` and the reset pipeline guarantee this for any
pulse at the pins, and the pipeline must keep that property. The handshake
does not rely on ``READY_HOLD`` or on the clock ratio: the Murphi model
bridge.m, written after the RTL to check the handshake as built, passes with
the two clocks interleaved freely, either reset asserted and released at any
point, and a hold of one cycle. ``READY_HOLD`` covers only the round trips
within each clock domain. With a reset of a single edge at power-up the model
fails (a half that powers up resuming goes to running without clearing), which
is why the two-edge rule stands.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every tile, local stage and bridge clk half is reset. The tables are
       empty afterwards and must be configured again, the threshold is 32,
       and every flit held in the clk domain is lost. The bridge link halves
       see the synchronized reset, stop, lower ``ready`` toward the link layer,
       drop what their FIFOs hold and clear once the clk halves have stopped.
       They resume after ``rst_n`` is released and both halves have cleared.
       The ``localK_`` and ``rowR_`` ports accept nothing until their
       ``ready`` rises, at least 16 cycles of their own clock later.
   * - ``link_rst_n`` alone
     - The bridge link halves are reset. The clk halves see the synchronized
       reset, stop and lower ``ready`` toward tiles 0, 3, 4 and 7, whose west
       or east link then goes down. Those tiles discard replicas toward it
       and ignore its input, and every other port keeps running with its
       tables intact. Flits in the bridge FIFOs in both directions are lost.
       After release and clearing, each half raises ``ready`` 16 cycles of its
       own clock later, and the links come up with a fresh credit grant (12
       normal and 4 escape from the bridge, 4 and 2 from the tile).

The two halves of a bridge raise ``ready`` independently, each 17 cycles of its
own clock after it enters running. If the link half is up first, the tile's
link to the bridge is still down while ``rowR_*_ready`` is high, and the tile
discards copies toward the row port. The last step of the handshake bounds this
lag. Let T and L be the clk and link_clk periods and D = 1.0 ns the bound on a
crossing (see Across a link bridge). The link half runs only once it has
resumed and has seen the clk half resume, which is at least L after its own
resume and more than 2L after the clk half's. The clk half runs one clk cycle
after it resumes or, if the link half resumes later, at the third clk edge
after that phase arrives, at most D + 3T after the link half resumed. Either
way the clk half runs at most D + 3T - L after the link half, and its ``ready``
rises at most D + 3T - L + 17 (T - L) = D + 20T - 18L after ``rowR_*_ready``.
At equal periods P this is D + 2P, 3.0 ns or three clk cycles at 1.0 ns. At the
design's 1.176 ns and 1.000 ns it is 6.5 ns (6 clk cycles), and with T = 1.515
ns and L = 0.758 ns it is 17.7 ns (12 clk cycles).

No port accepts a transfer while the logic behind it is in reset, because its
``ready`` is low for the whole reset, for the handshake and for 16 cycles
after. A flit offered in the first cycle after a reset ends is ignored and
earns no credit.


Credit round trips and buffer depths
====================================

A VC runs at one flit per cycle when it holds at least as many credits as the
round trip takes in the sender's cycles. The round trip runs from the cycle in
which the sender spends a credit to the first cycle in which the returned
credit can be spent again. Flit and credit registers follow the link protocol,
and the sender's counter takes the pulse at the clock edge and is never
bypassed.

Tile to tile
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - The sender grants and loads its output register.
   * - 1
     - The flit is at the receiver and is written into its buffer.
   * - 2
     - The receiver grants and dequeues it and loads its credit register.
   * - 3
     - The pulse is at the sender, whose counter takes it at the edge.
   * - 4
     - The credit can be spent.

The round trip is 4 cycles, so the normal buffer needs 4 entries for full rate
and has exactly 4. The escape buffer of 2 entries gives half rate. The same
count holds for a bridge clk half or a local stage sending to a tile.

Cluster through the local stage
-------------------------------

The stage's flit register and credit register each add one cycle, so the
cluster's loop is 4 + 2 = 6 cycles in both directions. Toward the tile, the
stage grants the cluster 6 normal credits (4 for the tile's buffer and 2 for
its holding buffer), which gives full rate. Without the holding buffer the
cluster could send only 4 flits in 6 cycles, 27.2 Gb/s instead of 40.8 Gb/s.
The 2 escape credits give one third of the rate. Toward the cluster, the
cluster grants at least 6 normal credits for full rate.

Across a link bridge
--------------------

A pointer that crosses the domains is bounded by a set_max_delay of 1.0 ns and
then passes two synchronizer flops. It reaches logic in the other domain at
most 1.0 ns plus two of that domain's cycles after it was launched, and the
action taken on it is registered one cycle later. With the clk period T = 1.176
ns and the link period L = 1.000 ns the round trips are as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tile to link layer (FIFO written in clk)
     - clk cycles
     - link_clk cycles
   * - tile grants, flit written into the FIFO
     - 2
     -
   * - write pointer crosses (1.0 ns + 2), link half reads
     -
     - 1.0 ns + 3
   * - read pointer crosses (1.0 ns + 2), credit register loads
     - 1.0 ns + 3
     -
   * - tile counter takes the pulse
     - 1
     -
   * - total: 6T + 3L + 2.0 ns = 7.056 + 3.000 + 2.000 ns
     - 12.06 ns = 10.25 T
     -

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Link layer to tile (FIFO written in link_clk)
     - link_clk cycles
     - clk cycles
   * - link layer grants, flit written into the FIFO
     - 2
     -
   * - write pointer crosses (1.0 ns + 2), clk half reads
     -
     - 1.0 ns + 3
   * - read pointer crosses (1.0 ns + 2), credit register loads
     - 1.0 ns + 3
     -
   * - link layer counter takes the pulse
     - 1
     -
   * - total: 6L + 3T + 2.0 ns = 6.000 + 3.528 + 2.000 ns
     - 11.53 ns = 11.53 L
     -

The tile therefore needs 11 normal credits from the bridge, and the link layer
needs 12 to send one flit per link cycle. We give both directions a normal FIFO
of 12 entries, within the limit of 15. With crossing wires of negligible delay
the loops are 8.55 T and 9.53 L, so 12 entries keep full rate with room to
spare. The 8 entries first planned would have held the tile to 8 / 10.25 = 0.78
flit per cycle. The escape FIFOs have 4 entries, which gives 4 / 10.25 = 0.39
flit per clk cycle toward the link layer and 4 / 11.53 = 0.35 flit per link
cycle toward the tile, enough for the escape channel, which needs progress
rather than rate.

The bridge sends toward the link layer at one flit per link cycle. The link
layer must grant at least as many normal credits as its own loop takes in
link_clk cycles (4 if it returns credits as a tile does) and at most 15.
The count toward the tile also assumes that the link layer registers its flits
and credits as a tile does. Each further register on its side adds one link
cycle, and the normal FIFO can grow to 15 entries to cover up to three of them.

Minimum ready-low time
----------------------

When a link goes down, flits and credit pulses launched before it went down are
still in registers between the two sides. Every one of them reaches the other
side, and is ignored there, within one round trip. If the link came up again
sooner, a late flit could land in an entry that the new grant already counts as
free, and a late pulse would add to the new grant, so the sender would hold
more credits than the receiver has entries.

Every side therefore holds its ``ready`` low for at least ``READY_HOLD`` = 16
cycles of its own clock after its own reset ends, and the local stage stretches
a cluster's ready-low pulse to 16 cycles. The longest round trip on any link is
6 cycles in the clk domain (cluster through the local stage), and even the
crossing loops of the bridges, 10.25 clk cycles and 11.53 link cycles, are
shorter than 16, leaving at least 4.47 cycles of margin. A cluster or a link
layer must keep the same rule.


Floorplan
=========

Tile
----

The core is sized from the scan netlist's cell area at 54% starting
utilization. The plan's estimate was about 3,900 um2 of cells, a core of
85.0 um a side. The first synthesis at ``TABLE_DEPTH`` = 25 gives 3,250.5 um2,
and 3,539.6 um2 once every flop is counted as its scan twin, so the core needs
3,539.6 / 0.54 = 6,555 um2. On the ASAP7 grid (0.270 um rows, 0.054 um sites,
rows in pairs) that is a core of 80.946 um by 81.000 um (300 rows) and a die
of 83.106 um by 83.160 um with a 1.08 um margin, at 53.99% (run
tile-place-depth25).

The east and west port pins sit on their own edges on M4, the north port on the
north edge, and the south and local ports on the south edge on M5. Each east
pin is placed at the same y as its partner on the west edge, so a link crosses
a vertical channel straight, and a north-to-north link crosses the middle
channel with a jog of one pin pitch. The clock pin is at the middle of the
north edge, which faces the middle channel in both rows. Input buffers and
output registers are placed at their port's edge, and the group table,
allocator and crossbar in the center.

The tile routes signals on M2 to M6. A third of the M6 tracks is left to the
top as two horizontal bands, from H/6 to H/3 and from 2H/3 to 5H/6 of the tile
height H (14.58 um to 28.08 um and 55.08 um to 68.58 um of the die, from the
core of 81.0 um), where the
tile puts no metal on M6. The tile grid has M1 and M2 rails, M5 straps, and M6
straps outside the bands, which are also its supply pins. M5 is at twice the
base density under the bands, where it alone carries the current up to M6, and
M5 and M6 are both at twice the density over the central third, where the
crossbar and the table read ports draw most of the virus current.

Every cell pin of the tile is reached on M2, and the south edge carries two
ports' input stages, so placement gives each cell a site of padding on both
sides and spreads the cells into the corners, and global routing keeps half of
M2 and a third of M3 free for pin access. Even so, detailed routing has not
yet converged (run tile-route-4 left 1,829 violations after three passes).

Fabric
------

The fabric is the four columns of tiles with plain channels of at most 12 um
between them and between the rows, the bridges in regions at both ends of each
row, and the local stages in strips along the north and south edges next to
each tile's local pins. Channels hold routing and repeaters only. The outline
is a multiple of 50 um on each axis, so that the bumps of the 50 um
checkerboard sit centered on it, with the outer rows and columns 25 um inside
the edges.

A bridge with its FIFOs is about 800 um2 of cells, so each bridge region
needs at least 23 um. With the 83.1 um tile and 10 um channels a 400 um wide
fabric leaves only 12.5 um, and the first placement spilled about 160 bridge
cells into the channels (run fabric-place-400). The fabric is therefore 450 um
by 200 um, under 9 by 4 bumps, with the tiles at x = 43.776, 136.896, 230.016
and 323.088 um, rows at y = 11.616 um (R0) and 104.784 um (MX), and channels
of 9.966 to 10.014 um (run fabric-place-450). The
M6 bands continue across the whole fabric width as hard blockages for the
quadrant buses, and top signal routing goes up to M7.


Power and clock
===============

Clock trees
-----------

The ``clk`` tree is an H-tree along the middle channel with its root at the
fabric center. Each leaf feeds the facing clock pins of the two tiles of one
column, and branches from the root feed the local stages and the bridge clk
halves, balanced against the tiles' insertion delay from their timing view.
``link_clk`` has its own tree to the four bridge link halves. The skew targets
are 80 ps within a tile and 100 ps across the fabric. In ``shift`` both clocks
run at 10 ns.

Every trunk of the top, from a root to a branch, a leaf or a regional tap, is
a chain of BUFx12f repeaters at equal steps of at most 45 um along a straight
line, and the west and east halves are mirror images of each other. A trunk
that is one long wire balanced against one made of cells holds only at the
corner where it was balanced, because the cells speed up at FF and the wire
does not. In fabric-route-4 the tree builder drove the west link_clk tap over
about 200 um of wire (60.6 ps), and link_clk reached the west bridge 74 ps
after the east one at FF while both were balanced at SS, which cost 10.4 ps
of hold on the link inputs. The trunk nets have one sink each, so the tree
builder passes them by and builds a tree only below each tap and each leaf.

IR drop
-------

The limit is 3% of the supply per rail at 1.25 times the power-virus power, at
every instance of every placed tile. Because the drops of the two levels add,
it is divided between them: 0.8% for the tile's own grid and 2.2% for the
fabric grid from the bumps to the tile pins. Static drop is linear in the
current, so at the virus power itself, which signoff computes, the limits are
0.8 / 1.25 = 0.64% for the tile and 2.2 / 1.25 = 1.76% for the fabric. At the
SS supply of 0.63 V these are 4.0 mV and 11.1 mV (5.0 mV and 13.9 mV at 1.25
times).

Power is taken at SS. The tile's own drop is computed with the power of the
tile bench's ``workload`` run, which drives all five inputs and keeps all five
outputs busy in every cycle with every payload bit inverted from one flit to
the next. In the fabric's ``virus`` at most four ports of a tile are connected
and the south inputs are tied off, so the workload bounds the activity of
each placed tile in total. ``make port-toggles`` prints the mean toggles per
cycle of each port group of the eight tiles in the virus next to those of the
workload. On fabric-route-6 and tile-route-10, as on fabric-route-5 and
tile-route-9, the payload bits toggle 0.998
times a cycle in the virus and 0.999 in the workload, and a tile's ports make
about 367 toggles a cycle in the virus against 460 in the workload. The bound
does not hold at every port group: the virus also inverts the type, so the
header bits (47:40) of a tile's inputs toggle 0.749 times a cycle against
0.499 in the workload. Supply comes from VDD and
VSS bumps on a 50 um checkerboard, the first (VDD) at (25, 25) um, modeled as
sources on the M9 straps under each bump. The top grid has M7 straps landing on the tiles' M6
straps and M8 and M9 straps sized for the bump current, and it is sized from
the worst tile, usually an end tile (0, 3, 4 or 7). A project script reports the worst instance per rail for each of the eight placed tiles as the fabric's drop at that tile plus the tile's own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch of a VDD-VSS pair (um)
   * - M7
     - vertical, eighteen pairs a tile column
     - 0.544
     - 5.17
   * - M8
     - horizontal, over the whole fabric
     - 2.0
     - 7.2
   * - M9
     - vertical, one pair under every bump column
     - 2.0
     - 50, centre lines 3 um either side of the bumps'

The grid of fabric-route-4 (nine M7 pairs a column, 1.6 um M8 on 10.8 um and
1.6 um M9) dropped 1.809% of VDD at tile 0 against 1.76%. Its drop was spread
over every level: the solver, run again with one group of layers at no
resistance at a time, read 1.02% without M9 and V8, 0.93% without M8 and V7,
1.02% without M7 and V6, and 0.73% without M1 to M6. So every level above M6
was strengthened at once. The M7 straps carried only 20 um of signal wire in
that run, so doubling them costs no routing. With the tiles' virus power
alone on the floorplan (no standard cells), the old grid read 1.71% and the
new one 0.99%. M8 and M9 are at the widest that the technology allows.


Timing budgets
==============

Both clocks carry 35 ps setup and 10 ps hold uncertainty and 5% OCV derates.
Setup and hold are checked at SS (0.63 V, 100 C) and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Boundary
     - Budget
     - Left for the logic
   * - tile output (from a flop)
     - at the pin by 27% = 317.5 ps, set_output_delay 858.5 ps
     - clock latency, clock to Q and the drive to the pin
   * - tile input
     - arrives at 32% = 376.3 ps, set_input_delay 376.3 ps
     - 1,176 - 376.3 - 35 = 764.7 ps to the capturing flop
   * - channel between tiles
     - 5% = 58.8 ps
     - channel wire and clock offset between the two tiles
   * - local ports (``clk``)
     - 470 ps input and output delay
     - 1,176 - 470 - 35 = 671 ps inside the local stage
   * - link ports (``link_clk``)
     - 450 ps input and output delay
     - 1,000 - 450 - 35 = 515 ps inside the bridge link half
   * - Gray pointers, FIFO words, reset crossings
     - set_max_delay 1.0 ns -ignore_clock_latency, hold false path
     -
   * - every port in ``shift``
     - 40% of 10 ns = 4 ns
     -

The tile split was first 30% for an output and 35% for an input. It was
derived again from the routed tile of tile-route-8 at SS: its worst output
(``east_ready`` to ``south_ready``) reached its pin 250.2 ps after the clock
at the port budgets' reference register, 67.5 ps inside the 30% budget,
while input paths through the group table lookup (worst ``east_in_flit[42]``
into the entry registers' next-ID bits) missed by 24.6 ps. The outputs give
3% of the period (35.3 ps) to the inputs: an output at its pin by 27%
(317.5 ps, which that output meets by 32.2 ps), 5% for the channel, and an
input at 32% (376.3 ps). An input still arrives when the neighbour's output
reaches its pin plus the channel (27% + 5% = 32%), and flat timing of the
fabric, which times each tile-to-tile path whole, stays the check of the
split.

The 58.8 ps between tiles must hold the clock offset between two neighboring
tiles as well as the wire. The fabric skew target of 100 ps does not ensure
that by itself, so flat timing of the whole fabric is the check of every tile
to tile path. The FIFO words are qualified crossings, read only after the
synchronized pointer shows them written.

The arrival path (input pins, 32:1 read of 34 bits, buffer write) and the
allocation loop (arbitration, credit check, mask update) are expected to be the
critical paths. The Vt mix is LVT first, with SLVT on these paths and at most
35% of cells.

Timing exceptions
-----------------

Every exception in the fabric constraints covers a crossing between ``clk``
and ``link_clk``, an asynchronous reset into its synchronizer, or an input
that is static in the mode. A covered path keeps the 1.0 ns bound without the
clock trees and loses its hold check. The table gives the endpoints whose
worst setup path each exception bounds instead of the clock period, out of
30,668 timed endpoints in ``func`` and 21,190 in ``shift``. For the case
analysis it gives the endpoints that the constant takes out of timing. The
counts are those of fabric-route-4 (below), whose ``shift`` constraints still
held ``scan_en`` at 1 and so left 9,474 more endpoints untimed there.

.. list-table::
   :header-rows: 1
   :widths: 28 10 38 12 12

   * - Exception
     - Modes
     - Reason
     - ``func``
     - ``shift``
   * - from ``scan_en``
     - func
     - held low in ``func`` and timed in ``shift``, where it is a ``clk``
       input with the 4.0 ns budget. It reaches only the SE pins of scan
       flops and clock gates (9,466) and the tiles' ``scan_en`` (8)
     - 9,474
     -
   * - from ``quadrant_id``
     - func
     - strap, changed only in reset, into ``router_id[4:3]`` of each tile
     - 16
     -
   * - from ``rst_n`` and ``link_rst_n``
     - both
     - asynchronous assertion into the two reset synchronizers
     - 4
     - 0
   * - to the peer reset synchronizers
     - both
     - the other domain's reset leaf into each bridge half
     - 8
     - 8
   * - to the count synchronizers
     - both
     - Gray-coded FIFO counts
     - 128
     - 128
   * - to the phase synchronizers
     - both
     - Gray-coded bridge phases
     - 16
     - 16
   * - FIFO words to the output registers
     - both
     - read only once the synchronized count shows them written
     - 20
     - 404
   * - case analysis ``rst_n`` and ``link_rst_n`` = 1
     - shift
     - the resets stay released while the chains shift
     -
     - 4

Of the 404 endpoints behind the FIFO word bound, the 384 D pins of the
bridge output registers also have single-cycle paths from their own half.
In ``func`` those are the worse ones, while at the 10 ns
shift period the 1.0 ns bound is the tighter one. The 20 endpoints that the
FIFO word bound covers whole are scan inputs of the output registers, which
the chains reach from a FIFO word of the same clock (9 in ``clk`` and 11 in
``link_clk``, for example ``u_bridge_row1_west.g_vc[0].u_outbound_fifo.g_word[6].word_q[0]``
into ``u_bridge_row1_west.u_clk_half.out_flit_q[12]``). These are no
crossing. In fabric-route-4 the bound named the output registers whole, so
their hold went unchecked, and timed as ordinary paths the worst of them
missed hold by 1.6 ps at FF. The bound now names the D pins only, so the 20
scan paths are timed as ordinary paths from fabric-route-5 on, and the
sign-off's figure drops by 80.

The sign-off's figure of excepted endpoints adds up the endpoints that each
set_max_delay and each hold false path match in each mode. That makes twice
10,050 in ``func`` and twice 556 in ``shift``, or 21,212 in signoff-fabric-2,
and it includes the 384 D pins that keep their single-cycle paths. With the
80 scan paths timed as ordinary paths it is 21,132 in signoff-fabric-4 and
signoff-fabric-5.

The counts were taken with ``flow/scripts/count_exceptions.tcl`` on the
routed fabric of fabric-route-4, with the SS libraries and parasitics of
sign-off run signoff-fabric-2. OpenSTA gives the worst setup path of every
endpoint, and taking each exception out in turn gives the same counts.



Speed grade 1.0 GHz
===================

The fabric has a second speed grade with ``clk`` at 1.000 ns. It is the same
layout, signed off at both grades: levels ``tile`` and ``fabric`` at 850 MHz
and ``tile_1ghz`` and ``fabric_1ghz`` at 1.0 GHz, each judging the same GDS,
netlists and benches. ``link_clk`` stays at 1.000 ns and asynchronous to
``clk``, so the two clocks have the same nominal frequency and no fixed phase,
and every crossing stays as it is. Scan shift stays at 100 MHz. Every other
target holds unchanged at the new grade, including the port budgets in ns
(local 470 ps, link 450 ps), the hop latency of 2 cycles and the one-cycle
allocation loop, so the grade comes from the logic within each stage, the Vt
mix, sizing and placement. The power virus is the exception (below). The
constraints take the grade's period from the variable ``CLK_PERIOD_PS``. The
layout of record (release 1.2) is built at 1000 ps, the default, which selects
the fabric's short-branch hold repair (``FABRIC_HOLD_BRANCHES``) and the tile's
1.0 GHz repair margin and ECO (Vt and sizing, below), and the same layout is
signed off at both grades; ``CLK_PERIOD_PS=1176`` selects release 1.0's build
settings.
All four levels are signed off on it, and flat timing meets both grades (reset
into the tiles, below). The attempts and the result are in the run records
(Speed grade 1.0 GHz: re-timing and global-route trials; make signoff with the
reset into the tiles mended).

Each output still sends one flit per cycle, so a router moves 5 x 48 bits x
1.0 GHz = 240 Gb/s. The tile bench counts flits per cycle on a fixed 0.85 GHz
scale, so at 1.0 ns it still prints ``router_gbps`` 204.00, and the grade's
limits take the throughput as ``bench_router_gbps / (0.85 * period_ns)``.

Every connected output is busy in every cycle of the power virus at this grade
only while ``link_clk`` is not slower than ``clk``. A flow through a row port
moves at most one flit per ``link_clk`` cycle, so when ``link_clk`` is even
slightly slower, the flows through the row ports run at the link rate and the
tile outputs that carry them idle in a fraction 1 - T / L of the cycles (T and
L the clk and link_clk periods).

Where the grade comes from
--------------------------

We re-timed the released design at 1.000 ns before changing anything. The
routed databases of release 1.0 were not rebuilt for this, so the figures
below come from the released flow settings run to global route (runs
tile-grade-grt-0 and fabric-grade-grt-0), at SS with OCV and 35 ps of setup
uncertainty, with the tile's port split at 1.0 GHz below. Global route read
the released tile's setup 11.5 ps below sign-off, so these figures are a
little pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 30 26

   * - Path class
     - Slack at 1.176 ns (ps)
     - Slack at 1.000 ns (ps)
     - Worst path at 1.000 ns
     - What it needs
   * - tile arrival (flit pins, table read port, buffer write)
     - +15.2
     - -54.4
     - ``local_in_flit[44]`` to an owed-credit count, 13 cells 606 ps, wire
       83 ps
     - 55 ps from SLVT and sizing on the read port and drop decision, and a
       port split that charges the uncertainty once
   * - tile reset input (``rst_n``)
     - +29.7
     - -39.9
     - ``rst_n`` to an output register, 9 cells 603 ps, wire 78 ps
     - 40 ps from the reset buffer tree's sizing
   * - allocation loop (heads and credits to grants, masks and counters)
     - +219.9
     - +43.9
     - the table write arbiter's pointer to an entry's clock-gate enable, 11
       cells 631 ps
     - nothing
   * - tile register to register (table write)
     - +84.9
     - -91.1
     - an input's read pointer through the configuration word to an entry's
       clock-gate enable, 11 cells 683 ps, wire 70 ps
     - 91 ps from SLVT and sizing of the write decode into 25 entry gates
   * - tile outputs
     - +52.5
     - -10.0
     - ``east_ready`` to ``north_ready``, 4 cells 129 ps
     - 10 ps, from the split and the output drive
   * - local stage inputs (``clk``, 495 ps)
     - +17.0
     - -159.0
     - ``local4_peer_ready`` through a 127 ps hold buffer on the port net to
       the tile output register, 10 cells 474 ps, wire 44 ps
     - 159 ps: a 1.0 ns build, SLVT, and hold repair that keeps off the
       port's shared net
   * - local stage outputs
     - +419.4
     - +243.4
     - a credit register to ``local0_in_credit[0]``, 3 cells
     - nothing
   * - bridges, link side (``link_clk``, unchanged)
     - +0.5
     - +0.5
     - ``row0_east_out_credit[0]`` to a credit register
     - what the 850 MHz layout needs
   * - tile reset from the top's reset leaf (tile as its Liberty view)
     - +48.4
     - -127.6
     - ``g_tile_reset[7].leaf_q`` to ``u_tile7/rst_n``, 2 cells 146 ps, wire
       83 ps, into the tile's reset setup arc
     - 128 ps, most of it from the tile's own reset tree (its setup arc)
   * - tile to tile (tile outputs into tile inputs, by the Liberty views)
     - +268.3
     - +92.3
     - ``west_ready`` to ``east_peer_ready`` between two tiles
     - nothing

The allocation loop and the tile's own register paths were never the limit at
850 MHz, and at 1.0 GHz only the table write (a configuration packet's
decode into the 25 entries' clock gates) falls short. The binding classes are
the tile's arrival and reset inputs, its table write, the reset into the
tiles and the local stages.
Tile to tile, the path is the sum of a tile output, the channel and a tile
input, which flat timing checks whole (see the tile port split below).

The first placement of the 1.0 GHz build (run fabric-grt-1ghz-1) read the
local stage inputs at +87.6 ps, with ideal clocks. After the clock tree they
were +11.6 ps at SS, and their hold at FF was -41.2 ps: an input such as
``local0_peer_ready`` reaches a credit counter both through the link-up
gating right at the register and through the counter arithmetic, and the
OCV derates on about 650 ps of clock insertion cost the port paths about 65
ps each way, since a port budget counts from a reference register's clock
with no common-path credit. The flow's hold repair put its delay on the
port's shared net, which costs the long path the same. The fabric's repair
step now leaves the port buffers' nets alone in its hold pass, and gives each
remaining miss one delay cell at a time on its short branch, right before the
input pin nearest the endpoint whose own setup slack can pay for it. In run
fabric-grt-1ghz-2 that took hold at FF to +9.5 ps (15 ps of repair margin)
with setup unchanged.

Tile port split at 1.0 GHz
--------------------------

A tile-to-tile path leaves a flop in one tile, crosses the channel and ends at
a flop in the next tile, and the 35 ps of setup uncertainty applies once to
it. The 850 MHz split charged it on both halves (an output due at 27% less 35
ps, an input with 68% less 35 ps), which costs 35 ps at no gain. At 1.0 GHz
the output half is given its full share: an output delay of (1 - o) x T - 35
ps puts an output due at its pin by o x T, and the input half keeps the
uncertainty. With the released tile's worst output at about 230 ps after the
clock at global route and its worst arrival path needing about 749 ps, the
split gives the outputs 22% and the inputs the rest:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Boundary at 1.000 ns
     - Budget
     - Left for the logic
   * - tile output (from a flop)
     - due at its pin by 22% = 220 ps, set_output_delay 745 ps
     - clock latency, clock to Q and the drive to the pin
   * - channel between tiles
     - 5% = 50 ps
     - channel wire and clock offset between the two tiles
   * - tile input
     - arrives at 27% = 270 ps, set_input_delay 270 ps
     - 1,000 - 270 - 35 = 695 ps to the capturing flop

An input still arrives when the neighbour's output reaches its pin plus the
channel (22% + 5% = 27%). The 850 MHz split stays as it was at 1.176 ns, and
the layout built for 1.0 GHz meets it with room (+73.6 ps on the arrival
class and +88.8 ps on the outputs at global route, run tile-route-12).

Vt and sizing
-------------

The cells are LVT first. Synthesis maps to LVT only, and timing repair may
swap any cell on a failing path to SLVT and resize it, after the tree and at
global route, at both levels. So SLVT goes where a class is short: the tile's
arrival path (the read port's multiplexers and the drop decision), its reset
tree and table write decode, and at the fabric the local stage cones from
``cluster_peer_ready`` and ``cluster_in_valid`` into the clock-gate enables
and the 4-bit credit counters. The flops and the clock buffers stay LVT.

The tile's 1.0 GHz build repairs setup 30 ps beyond zero (10 ps at 1176 ps),
which the first build at 1.0 ns showed to be lost between global route and
sign-off. Its ECO on the routed tile then mends setup by Vt alone: every
combinational cell on a path below 5 ps goes from LVT to its SLVT twin by
``swapMaster`` (``flow/tile/vt_swap.tcl``), since the twins differ only in
their implant layers and no wire or cell has to move; hold at FF is repaired
after it with delay cells. On the global-route database of that build one
round of the swap put 849 cells on 290 paths to SLVT, took setup from +28.2
to +45.3 ps at a target of 45 ps, took hold at FF from +8.2 to -10.2 ps
before its repair, and left SLVT at 4.0% of the tile's cells, far within
35%.

Slew at the 1.0 GHz tile is mended in the same ECO without moving wires
where it can be. A net that the stock slew repair leaves over 95% of the
limit gets a buffer of its own for its far loads, at their centroid
(``flow/tile/split_loads.tcl``), and the held nets whose M1 or M2 wires lie
over the new cell are routed again with it. After the ECO's routes, setup
is mended once more by Vt swaps, and the driver of every net over 85% of the
slew limit by the ECO's extraction takes its SLVT twin in place, since
sign-off's extraction read up to 13% more slew than the ECO's on such nets.
On the tile of record this split one net (44 loads, 351 ps at its far pins
before) and swapped 11 drivers. On the layout of record SLVT is 1.0% of
the tile's cells (269 of 26,212) and 11.7% of the fabric top's (3,424 of
29,340), and hold at FF is +5.3 ps (tile) and +4.6 ps (fabric) at sign-off
and +4.6 ps flat (make signoff with the local stage mended and scan_en timed
in shift).

Reset into the tiles
--------------------

The fabric times each tile through its Liberty view, whose setup time at an
input pin is one figure: it carries neither the OCV derates of the tile's own
paths behind the pin nor the pin's slew. For the reset that matters: behind
``rst_n`` lie about 630 ps of tile logic to the output registers, and the
wire from the top's reset leaf runs 170 um round the tile (the leaf sits by
the local stage it also resets, at the die's edge; the pin faces the
channel between the rows). On the first 1.0 GHz layout of record flat timing
read this path at -12.8 ps where the fabric's own timing read +67.1 ps.

The 1.0 GHz build therefore mends it at the top, after the clock tree
(``flow/fabric/post_cts.tcl``): each tile's ``rst_n`` gets a driver of its
own, an SLVT BUFx12f by the leaf's inverter, and each tile's reset leaf flop
takes its clock one level up the top's tree, so that it launches 30 to 45 ps
earlier. The flow's own timing charges the tiles' clock pins 90 ps of setup
uncertainty over the SDC's 35 ps (``flow/fabric/tile_input_margin.tcl``),
the gap between the view and flat timing with some 10 ps to spare, so that
its repair sees every path into a tile as flat timing does. This is a margin
of the flow, not a constraint: sign-off, the views and the hand-off read the
SDC alone, and the grade adds no timing exception. On the layout of record
(fabric-route-11, release 1.1's first layout) the flow's post-CTS repair
worked first on the reset pins of tiles 4, 6 and 7, the three below its
margin, and flat timing at 1.0 ns read the reset paths at +40.3 ps at worst
(tile 1), where the first 1.0 GHz layout read -12.8 ps (make signoff with
the reset into the tiles mended). On the layout of record (fabric-route-14)
they read +39.9 ps (tile 7); flat setup at SS func is +15.1 ps, on a local
input's port budget path (``local4_in_flit[31]`` into local stage 4), and
every class meets (make signoff with the local stage mended and scan_en
timed in shift).

The reset drivers carry dont_touch, which ``global_connect`` honours, so
their supply pins are put on VDD and VSS by the fabric's ECO with
dont_touch lifted for it. The same ECO gives every driver whose own pin or
load pins read over 85% of the slew limit by its extraction its SLVT twin
in place (``FABRIC_ECO_DRIVER_MARGIN``), since sign-off read the
``scan_out[6]`` port buffer at 0.3253 ns, over the 0.32 ns limit, after the
ECO's repair_design had left it; on the layout of record that swapped 3
drivers.

Hold at FF
----------

The hold margin is set at its cause. In release 1.1's first layout
(fabric-route-11) flat hold at FF was +5.3 ps, at a scan step inside a tile
between two clock leaves whose later one captures, and the top's path
classes were +5.7 ps and more, from the delay cells of the hold repair: the
fabric top held 4,068 of them. 1,606 sat on scan steps between flops of one
clock leaf, which have 14.8 ps of hold by themselves against the flow's
margin of 15 ps; 500 on steps from an earlier leaf to a later one, since
the chains visited their leaves in the order of their positions; the rest
on port inputs, whose hold carries the OCV derates of the whole clock
insertion, and on logic (run record "Fabric hold at its cause").

The fabric is therefore built with ``FABRIC_HOLD_AT_CAUSE = 1`` (the default
at 1000 ps). Its chains visit their leaves from the latest clock arrival to
the earliest, so that a step between leaves launches on the later edge;
hold is repaired to 10 ps beyond the SDC's uncertainty, so that a step
within one leaf needs no cell; the paths out of the tiles keep their margin
by an early derate of 0.87 on the tiles' arcs in the flow only, since the
tile's Liberty view reads such a path about 13 ps later than flat timing
does; and the flow keeps the SDC's 10 ps of hold uncertainty at the tiles'
clock pins, which its setup margin there had replaced. These are margins
and an order of the flow, not constraints: sign-off, the views and the
hand-off read the SDC alone.

In the first layout built this way (fabric-route-13) the top held 2,137
delay cells, 119 of them on scan inputs (2,101 before), the chains' scan
wires lengthened the routed wire from 225,392 to 266,241 um, and the
sign-off power at the virus rose from 100.23 to 100.69 mW at 850 MHz (make
signoff of the fabric built with hold at its cause). On the layout of
record (fabric-route-14) the top holds 2,176 delay cells, and flat timing at
FF reads hold +4.6 ps at worst, beyond the 10 ps of uncertainty, on a local
input (``local5_peer_ready`` into local stage 5's ready hold count). The
margins by class are: local inputs +4.6 ps, link inputs +5.0 ps, the
bridges' own paths +5.2 ps, the local stages +9.7 ps, the local stages into
the tiles +12.9 ps, out of the tiles +22.8 ps, local outputs +33.2 ps, tile
to tile +37.0 ps. Inside a tile the tile's own sign-off reads +5.3 ps, at a
scan step between leaves. Flat setup at 1.0 ns is +15.1 ps, on a local input's port
budget path that carries three hold cells (331.7 ps at SS), which the
repair after the clock tree put on an input net shared with a register
whose hold it then read short (make signoff with the local stage mended and
scan_en timed in shift).

The tile's chains are still ordered by leaf position (``SCAN_ORDER_BY_ARRIVAL
= 0`` in the tile's build). Built whole in arrival order (tile-route-hold-1,
a trial) the tile held 111 delay cells on scan inputs against 224, with
hold +5.4 ps against +5.3, setup at 1.0 GHz +8.6 ps against +10.2, and 14
pins over the slew limit, so it is not in the layout of record (run record
"Fabric hold at its cause").

Test
====

The design has full scan with clock gating. ``scan_en`` drives the test enable
of every clock gate. Every chain stays in one clock domain, and no synchronizer
first stage is placed at the end of a chain. The tile has four chains in
``clk``. The fabric exposes 36: 32 from the tiles (tile k on bits 4k to 4k +
3), 2 over its own clk-domain registers (bits 32 and 33) and 2 over its
link_clk-domain registers (bits 34 and 35). The chains are stitched by
location after global placement, and reordered once the clock tree is built:
each chain keeps its flops and its ends, and visits its flops leaf net by
leaf net of the tree, with a synchronizer's first stage kept ahead of its
second. Stitched by location alone, two neighbours on a chain mostly hung on
different leaves, and at FF nearly every shift path between them needed a
hold buffer: 2,503 of the 2,735 hold buffers of the routed tile drove a scan
input (run tile-route-5). Reordered, the tile's chains change leaf about 130
times each instead of 870, and the tile took 453 hold buffers up to global
route (run tile-route-6).

The flop count of a tile, from the structure at ``TABLE_DEPTH`` = 32:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Registers
     - Flops
   * - buffer entries: 6 an input x (flit 48 + mask 5 + next IDs 24 +
       configuration flag 1 + ahead 3 = 81)
     - 5 x 486 = 2,430
   * - buffer pointers and counts (normal 7, escape 4)
     - 5 x 11 = 55
   * - pending masks (2 x 5), blocked counter (8), owed counts and credit
       registers (2 x 4 + 2), configuration order FIFO (6 + 2 x 3),
       ``cfg_pending`` (3)
     - 5 x 43 = 215
   * - group table: 32 x 34
     - 1,088
   * - output registers (1 + 1 + 48) and credit counters (2 x 4)
     - 5 x 58 = 290
   * - round-robin priorities: 5 x 10 and 5 for the write port
     - 55
   * - ``W_q`` (36) and threshold (8)
     - 44
   * - ready register and hold counter
     - 6
   * - total
     - 4,183

Over the accepted table depths of 16 to 40 the total moves from 3,639 to 4,455
flops. At the chosen depth of 25 the table holds 850 flops and the count is
3,945. The synthesized tile has 3,966 flops, all of them scan flops, and its
four chains are 991, 992, 991 and 992 flops long (run tile-place-depth25).

The fabric's own registers, with the normal FIFOs at 12 entries:

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - Registers
     - clk
     - link_clk
   * - bridge FIFO storage: (12 + 4) x 48, written in each domain
     - 768
     - 768
   * - bridge pointers: binary and Gray, write and read side
       (2 x (5 + 5 + 3 + 3))
     - 32
     - 32
   * - bridge pointer synchronizers: 2 directions x (5 + 3) bits x 2 flops
     - 32
     - 32
   * - bridge output register (50), credit counters (8), owed counts and
       credit register (10), ready and hold (6), handshake (8)
     - 82
     - 82
   * - one bridge
     - 914
     - 914
   * - four bridges
     - 3,656
     - 3,656
   * - local stage: two flit registers (2 x 50), holding buffer (2 x 48 + 4),
       tile normal credits (4), cluster credits outstanding (4), credit
       registers (2 + 2), ready register and hold counter (5)
     - 8 x 217 = 1,736
     -
   * - reset synchronizer (2), distribution root (1) and one register for
       each destination (20 in clk, 4 in link_clk)
     - 23
     - 7
   * - total
     - 5,415
     - 3,663

The two top clk chains are 2,708 and 2,707 flops long and the two link_clk
chains 1,832 and 1,831. The top clk chains are the longest of the 36 and set
the shift time, 2,708 cycles or 27.1 us at 100 MHz per load. These counts are
derived from the structure and will be replaced by the scan-inserted netlists.
The top's own logic is 23,627 cells at synthesis (without the platform's
adder map, run fabric-route-3 and every later run), of which 9,470 are
sequential.
That is twice the customer's estimate of 11,000 cells and above the planned
ceiling of 22,000. Its scan-inserted chains are 2,760, 2,761, 1,888 and 1,889
flops long, so that a load takes 2,761 cycles or 27.6 us at 100 MHz.

To see where the cells go, we synthesized the top once more with its
hierarchy kept (run fabric-synth-hier at commit 803a5bf, ``make fabric-synth
FABRIC_WORK=build/fabric_hier SYNTH_HIERARCHICAL=1
SYNTH_MINIMUM_KEEP_SIZE=0``). The kept boundaries stop some sharing of logic
between units, so that run counts 25,108 cells against 23,627 flat, with the
same 9,470 sequential cells (flops and clock gates).

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Unit
     - Copies
     - Cells each
     - Sequential each
     - Cells
     - Sequential
   * - bridge FIFO of a normal VC (12 words of 48 bits, Gray counts and
       their synchronizers)
     - 8
     - 1,271
     - 642
     - 10,168
     - 5,136
   * - bridge FIFO of an escape VC (4 words)
     - 8
     - 569
     - 234
     - 4,552
     - 1,872
   * - bridge half (credits, ready, stop and clear handshake)
     - 8
     - 476
     - 84
     - 3,808
     - 672
   * - local stage
     - 8
     - 816
     - 221
     - 6,528
     - 1,768
   * - reset synchronizer
     - 2
     - 5
     - 2
     - 10
     - 4
   * - reset distribution and the top's own glue
     - 1
     - 42
     - 18
     - 42
     - 18
   * - total
     -
     -
     -
     - 25,108
     - 9,470

The bridges take 74% of the cells. Their 16 FIFOs hold 6,144 word flops, and
each FIFO reads its words through a 48-bit multiplexer as wide as its depth,
which accounts for most of the rest. The local stages follow from their two
flit registers and the holding buffer, 217 flops each. The estimate of
11,000 cells is therefore short by about the bridge FIFOs' storage and read
multiplexers. The flow then adds tie cells for the tiles' south inputs
(458), the clock trees, and repair and hold buffers.


Verification
============

The reference model (Python) gives the expected deliveries of one tile and of
the fabric, and its configuration generator builds multicast trees that keep
rule R2 and checks any configuration against it. Both benches take their
expected deliveries from it. The tile bench asserts credit conservation on
every link it can see: sender credits, flits and pulses in flight, receiver
occupancy and owed credits add up to the grant. The fabric bench sees only the
fabric's ports, so it checks there that a sender never holds more than its
grant, and that it holds exactly its grant again at rest.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``tile_tb`` tests
     - ``multicast`` (every port and mask), ``credits`` (a drop and a dequeue
       on one VC in one cycle, during the initial grant too, then four back to
       back flits that must all be accepted), ``config`` (a spike right behind
       the write that creates its route, behind three blocked flits, on either
       VC, and writes from several inputs in one cycle), ``escape``,
       ``reset`` (in mid traffic, with an access in the first cycle after it
       ends), ``random``, ``latency`` (prints ``FIGURE hop_latency_cycles``)
       and ``workload`` (every input and output busy in every cycle, every
       payload bit inverted from one flit to the next, each flit checked at
       its exact cycle, prints ``FIGURE router_gbps``)
   * - ``fabric_tb`` tests
     - ``virus`` (under 20,000 cycles, every connected tile output busy in
       every cycle of a 2,000-cycle window and every payload bit inverted
       between consecutive flits at all 12 exits, table reads not visible at
       the ports),
       ``reset_fabric`` and ``reset_link`` (each reset alone in mid traffic
       after the FIFOs have wrapped, assertion phase swept over one clk period
       in 8 steps, access in the first cycle after), ``config`` (routers
       configured back to back from cluster 0, ordered writes and dependent
       spikes on the escape VC), ``escape`` (threshold 1 with one cluster
       withholding normal credits), ``stream`` (cluster to cluster latency and
       rate through the local stages), ``link_idle`` (a link layer that is not
       ready while traffic runs toward it), ``ready_pulse`` (a cluster lowers
       ``ready`` for one cycle) and ``random``, and two runs of ``make
       bench-extra``, since the sign-off runs are twelve at most:
       ``sustained`` (the virus traffic with random payloads, also run by the
       power script) and ``cluster_drop`` (every cluster streams on both VCs
       to itself and its row neighbour, each local port's cluster lowers
       ``ready`` for 20 cycles twice, and from the cycle after its fall until
       the port is up again no flit or credit pulse may leave toward it)
   * - Murphi ``link.m``
     - credit link with drops, ready handshake and one-sided resets through a
       bridge, with a link layer that may stay down or pulse its ``ready``
   * - Murphi ``bridge.m``
     - the bridge's stop-then-clear handshake as built, with free
       interleaving of the clocks, metastable synchronizer captures, resets
       of either domain at any time and arbitrary power-up state
   * - Murphi ``escape.m``
     - escape rule on a 2x2 mesh
   * - Murphi ``alloc.m``
     - allocation pipeline of one input with the write forwarding
   * - own scripts
     - scan shift through every chain, four-state (Icarus) simulation of the
       fabric with no control output or tile input unknown after reset, flat
       timing of the fabric, the per-tile IR report, and the fabric's power
       with the tiles flat at the virus and at the sustained workload

The fabric bench sees only the fabric's ports, so the virus run works out
which flit each of the 32 connected tile outputs carries in each cycle from
the flits' timing. Every virus flow runs along its row or crosses to the other
row in its own column, and a flit that never waits takes two cycles per tile.
A cluster's flit reaches its first tile output three cycles after it is sent.
A link flit reaches it two cycles after its bridge reads it from the inbound
FIFO, and the bench dates that read by the credit that the bridge returns for
it (the last clk edge before the link edge two cycles earlier, because the
read count passes two synchronizer flops and a register). The exit dates the
flit's last output in the same way. The run fails when the two dates of a flit
disagree, when two flits claim one output in one cycle, or when any connected
output is idle in any cycle of the window, and it names the first idle output
and cycle and the number of idle output-cycles. The window's start and end are
printed for the power run, which takes its activity from that window.

Each virus source sends one fixed payload word (its port number, the VC and a
check pattern) and inverts it on every odd sequence number, so every payload
bit changes from one flit to the next. The word holds no sequence number, so
an exit takes each flit to be the next one of its source routed there. This
is sound because a flow on one VC is delivered in order, and a lost, repeated
or reordered flit fails the run as a broken alternation, a wrong date or a
missing delivery. The other runs lose flits or move them to the escape VC on
purpose, so they keep the sequence number in the payload. For each of the 12 exits and each payload
bit the bench counts the changes between consecutive flits in the window, and
the run fails unless every bit changes between every pair. Each tile output
carries a single flow, and the run also checks from the trace that
consecutive cycles of every tile output carry consecutive flits of that flow,
so the inversion holds on all 32 tile outputs. The type alternates between 0
and 3, and the group IDs (1 and 14, 4 and 11, 8 and 7) change in their four
low bits only.

The table reads cannot be seen at the fabric's ports. Every connected tile
input takes a flit with a new group ID in every cycle, because its flow leaves
by an output that is busy in every cycle, but the south inputs are tied off,
so the south read port of each tile stays on entry 0 during the virus.

The ``sustained`` run is the fabric's sustained workload at the rated
throughput. It sends the virus's flows over the same window, and every
connected tile output must again be busy in every cycle, but each flit's
payload is a hash of its source, VC and sequence number. The source and VC
stand in the top tag bits, and the whole tag is inverted when the hash's top
bit is set, so each payload bit changes between consecutive flits with a
probability of one half. An exit recomputes the hash for the next flit of that
source routed there and compares all 42 low bits. The run fails when an exit's
mean change fraction over the 40 payload bits lies outside 0.40 to 0.60, or
one bit's lies outside 0.25 to 0.75.

The tile bench's ``workload`` sends a flit into each of the five inputs in
every cycle for 1,600 cycles, toward five different outputs that rotate from
cycle to cycle, with the type, the whole payload and the four low group ID
bits inverted from one flit to the next (the same payload on all inputs), so
it bounds each tile's activity in the fabric's virus, where at most four of a
tile's five inputs and outputs are connected and the south inputs are tied
off. It fails when an output is idle in any cycle between the first and the
last flit, or when a flit bit of an output keeps its value between two
consecutive flits, except bits 47:46 at the local output, which carries the
flit's own group ID (below 16 in this run).

The Murphi models run at the smallest size at which requests collide, and
each counterexample they give becomes a bench test. The models' own notes
(Protocol models) say what each one leaves out and what was
decided while writing it. The link, escape and allocation models were
written alongside the RTL rather than before it, and the bridge model after
it.
