===================
Twite-MCR interface
===================

Both levels of Twite-MCR, the router tile ``twite_tile`` and the fabric top
``twite_fabric``, present the same credit link on every port, and the only
registers they hold for software are the group tables and the escape
thresholds, which are written by configuration packets travelling in band. This
document gives what is seen at the ports and in those registers. The design
behind it is described in Twite-MCR specification.

Port index and mask bit order is north = 0, south = 1, east = 2, west = 3,
local = 4. VC 0 is the normal channel and VC 1 the escape channel.

.. list-table:: Flit
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [47:42]
     - group ID
   * - [41:40]
     - type: 1 configuration packet, 0, 2 and 3 routed as spikes
   * - [39:0]
     - payload, never looked at in a spike


Ports
=====

twite_tile
----------

The tile has one parameter, ``TABLE_DEPTH`` (default 25, the chosen depth,
which the fabric does not override). Every port is in ``clk``. Every output
comes straight from a flip-flop, apart from ``scan_out``, which is tied low in
the RTL and driven by the chains after scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - fabric clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``router_id``
     - in
     - 5
     - {quadrant_id[1:0], tile index[2:0]}, static
   * - ``scan_en``
     - in
     - 1
     - scan enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``P_in_valid``
     - in
     - 1
     - a flit is offered on input P
   * - ``P_in_vc``
     - in
     - 1
     - VC of the offered flit
   * - ``P_in_flit``
     - in
     - 48
     - the offered flit
   * - ``P_in_credit``
     - out
     - 2
     - credit pulses to the sender, bit 0 normal, bit 1 escape, one pulse is
       one credit
   * - ``P_out_valid``
     - out
     - 1
     - a flit is sent on output P
   * - ``P_out_vc``
     - out
     - 1
     - VC of the sent flit
   * - ``P_out_flit``
     - out
     - 48
     - the sent flit
   * - ``P_out_credit``
     - in
     - 2
     - credit pulses from the receiver, bit 0 normal, bit 1 escape
   * - ``P_ready``
     - out
     - 1
     - this side of port P is out of reset and past its hold time
   * - ``P_peer_ready``
     - in
     - 1
     - the other side of port P is ready

P stands for ``north``, ``south``, ``east``, ``west`` and ``local``, in this
order. All five ``P_ready`` come from one register.

twite_fabric
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - fabric clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, asynchronous, active low
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 1.000 ns, asynchronous to ``clk``
   * - ``link_rst_n``
     - in
     - 1
     - async
     - reset of the link_clk domain, asynchronous, active low
   * - ``quadrant_id``
     - in
     - 2
     - static
     - strap, the upper bits of every router ID
   * - ``scan_en``
     - in
     - 1
     - both
     - scan enable
   * - ``scan_in``
     - in
     - 36
     - per chain
     - chains 4k to 4k + 3 run through tile k (``clk``), 32 and 33 through
       the top's clk registers, 34 and 35 through its link_clk registers
   * - ``scan_out``
     - out
     - 36
     - per chain
     - chain outputs, tied low in the RTL
   * - ``localK_*``
     - both
     - see below
     - ``clk``
     - local port of cluster K, K = 0 to 7, behind a local stage on tile K
   * - ``rowR_west_*``
     - both
     - see below
     - ``link_clk``
     - link port at the west end of row R, R = 0 or 1, behind a link bridge
       on tile 4R
   * - ``rowR_east_*``
     - both
     - see below
     - ``link_clk``
     - link port at the east end of row R, behind a link bridge on tile
       4R + 3

Each ``localK_``, ``rowR_west_`` and ``rowR_east_`` group has the ten signals
of a tile port, with the same names after the prefix, directions and widths:
``in_valid``, ``in_vc``, ``in_flit[47:0]``, ``in_credit[1:0]`` (out),
``out_valid``, ``out_vc``, ``out_flit[47:0]``, ``out_credit[1:0]`` (in),
``ready`` (out) and ``peer_ready`` (in). Tile k has router ID
{``quadrant_id``, k}, and k = 4 x row + column, with column 0 at the west end.


Credit links
============

The same rules hold on every port of both levels and on every link inside the
fabric. A bench may check each of them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - L1
     - A direction is up in a cycle when both ``ready`` (the side's own) and
       ``peer_ready`` are high in that cycle, as seen at each side.
   * - L2
     - While a direction is down, the sender holds both credit counters at 0
       and sends nothing, and the receiver ignores ``in_valid`` and holds its
       owed counts at 0. A flit offered while down is lost and earns no
       credit. A credit pulse that arrives while down is ignored.
   * - L3
     - In the cycle in which a direction comes up, the receiver's owed count
       for each VC becomes its free entries for that VC, and the first of these
       pulses leaves in the next cycle. It grants at most 15 credits per VC.
   * - L4
     - The receiver adds one to the owed count of a VC for every dequeue and
       every dropped flit of that VC, up to two in one cycle. While the count
       is not zero it sends one pulse per cycle on that VC's ``in_credit``
       bit. Pulses on consecutive cycles are separate credits.
   * - L5
     - The sender adds a pulse to its 4-bit counter at the clock edge and
       sends a flit only against a credit of the flit's VC. Its counter never
       exceeds 15.
   * - L6
     - ``out_valid`` is high for exactly one cycle per flit. While it is low,
       ``out_flit`` and ``out_vc`` hold their last values (0 after reset).
   * - L7
     - Every side holds ``ready`` low in its reset and for at least 16 cycles
       of its own clock after its reset ends (``READY_HOLD``). A cluster and
       a link layer must do the same.

Credits granted when a link comes up empty (the local stage grants its 2
holding entries at once and the tile's credits as they arrive through it, so
its first escape pulse leaves one cycle later than L3 gives):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Receiver
     - Normal
     - Escape
     - Round trip of its sender
   * - tile input
     - 4
     - 2
     - 4 cycles
   * - local stage, toward the cluster at ``localK_``
     - 6
     - 2
     - 6 cycles
   * - link bridge, at ``rowR_`` and toward the tile
     - 12
     - 4
     - up to 11.53 link or 10.25 clk cycles
   * - cluster at ``localK_``
     - at least 6 for full rate, at most 15
     - 1 to 15
     - 6 cycles
   * - link layer at ``rowR_``
     - at least its own loop in link_clk cycles for full rate (4 for a
       tile-like receiver), at most 15
     - 1 to 15
     - 4 link cycles or more

A cluster or a link layer must drive its flits and credit pulses from
registers and count incoming pulses at the clock edge, as a tile does. It must
grant no more than 15 credits per VC and keep rule L7.


Routing
=======

A flit accepted on an input is looked up in the group table by its group ID. A
group ID at or above ``TABLE_DEPTH`` reads an empty entry. The flit's mask is
the entry's normal mask for a VC 0 flit and its escape mask for a VC 1 flit.
The flit is sent once on every output in its mask. A copy on a mesh output
(north, south, east, west) carries ``next_<output>`` of the entry as its group
ID, and a copy on the local output keeps the group ID. Every other bit of the
flit is unchanged.

A spike whose mask is empty is dropped on arrival. A copy toward an output that
is down is discarded, and so is a flit that reaches a link bridge while the
link layer behind it is not ready. A flit is never delivered twice on one
output, and no flit is ever created, so a flit lost to a down port or a reset
is simply missing at the outputs behind it.

Without contention a flit at a tile's input pins in cycle t is at the output
pins in cycle t + 2. At the fabric, a flit at a ``localK_`` input in cycle t
leaves a ``localJ_`` output in cycle t + 2 + 2n, where n is the number of tiles
on its path. The delay to and from the ``rowR_`` ports includes a clock
crossing and is not fixed.

Flits on one VC keep their order on every link and through every buffer. A
normal flit can move to the escape VC at any router, so only flits that enter
on the escape VC are sure to keep their order along a whole path. There is no
order between the VCs, nor between different entry points.

Escape
------

A normal flit at the head of its buffer, and not waiting for a configuration
write, counts the cycles in which it has a copy left toward an up output that
was not sent (8-bit saturating count, cleared when the head changes). Once the
count is at or above the escape threshold, each remaining copy may leave on the
escape VC of the same output, with the same group ID as on the normal VC. The
normal VC is used whenever it has a credit. An escape flit only ever leaves on
the escape VC.


Registers
=========

Group table entry
-----------------

Each router has ``TABLE_DEPTH`` entries of 34 bits, all zero (empty) after
reset. The table cannot be read through the ports and is seen only through
routing.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [33:28]
     - ``next_north``
     - group ID of the copy sent north
   * - [27:22]
     - ``next_south``
     - group ID of the copy sent south
   * - [21:16]
     - ``next_east``
     - group ID of the copy sent east
   * - [15:10]
     - ``next_west``
     - group ID of the copy sent west
   * - [9:5]
     - ``escape_mask``
     - outputs of an escape flit, bit 0 north to bit 4 local
   * - [4:0]
     - ``normal_mask``
     - outputs of a normal flit, bit 0 north to bit 4 local

Escape threshold
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Register
     - Width
     - Reset
     - Meaning
   * - ``threshold``
     - 8
     - 32
     - a normal head whose blocked count is at or above this value may use
       the escape VC, written by operation 2. A value of 0 makes every normal
       head eligible at once.

Configuration packet
--------------------

A flit is a configuration packet for a router when its type is 1 and payload
[39:35] equals that router's ID. It is consumed by that router and never
routed. A configuration packet for another router is routed as a spike by its
group ID.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [47:42]
     - group ID
     - routes the packet to its router, not used there
   * - [41:40]
     - type
     - 1
   * - [39:35]
     - router ID
     - {quadrant_id, tile index} of the target router
   * - [34:33]
     - op
     - operation, below
   * - [32:27]
     - index
     - table entry, 0 to 63
   * - [26:24]
     -
     - ignored
   * - [23:0]
     - data
     - operand, below

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Op
     - Data
     - Effect
   * - 0
     - [9:5] escape mask, [4:0] normal mask
     - writes entry bits [9:0]
   * - 1
     - [23:18] north, [17:12] south, [11:6] east, [5:0] west
     - writes entry bits [33:10]
   * - 2
     - [7:0] threshold
     - writes the threshold, index ignored
   * - 3
     -
     - none

An operation 0 or 1 with an index at or above ``TABLE_DEPTH`` writes nothing.
Every configuration packet is consumed, with its credit returned, whatever its
operation. A write takes effect for lookups from the cycle after the one in
which the packet is granted the write port, and a threshold write applies to
the blocked counts from that cycle as well.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A table write and lookups of the same entry in the cycle in which the
       write is granted
     - The lookup reads the old entry. A flit on the writing input that
       arrived after the configuration packet is refreshed from the write
       (below). A flit on another input keeps the old route.
   * - A flit that arrives on an input after a configuration packet for this
       router on that input (R6)
     - It is routed by the table as that packet left it, whatever the VCs of
       the two and however long the packet waits. It is not dropped on
       arrival while the packet is ahead of it. If its route is empty after
       the write, it is dropped then and its credit is returned.
   * - A flit and a write of the entry it reads, from another input
     - The flit sees the write only if the write was granted before the
       flit's arrival cycle. Otherwise it keeps the route it read, also while
       it waits behind a write from its own input. A spike of group 0 that
       arrives on input 0 in the cycle in which input 1 writes entry 0 is
       therefore dropped if entry 0 was empty, even when input 0 then writes
       another entry ahead of it.
   * - Configuration packets for this router waiting on several inputs in
       one cycle
     - The single write port is granted round robin among the inputs. On one
       input the packets are written in arrival order, across both VCs.
       Order between inputs is free.
   * - A drop and a dequeue on one VC in one cycle (R1)
     - Both credits are owed, and they are sent on consecutive cycles. The
       same holds when either meets the initial grant.
   * - Several heads requesting one output in one cycle
     - One flit per output per cycle, granted round robin over the ten heads
       (2 x input + VC) with the pointer moving past the winner.
   * - A normal head that can use both VCs of an output
     - It is sent on the normal VC. An escape head uses only the escape VC.
   * - One head requesting several outputs in one cycle
     - Each output grants independently, so copies may leave on several
       outputs in one cycle and on different VCs.
   * - A threshold write while heads are counting
     - Counts are kept. Eligibility compares against the new value from the
       cycle after the grant.
   * - A flit offered on a down input, or a pulse on a down output
     - Ignored (L2).
   * - An escape flit arriving at a local stage while a normal flit waits in
       the holding buffer
     - The escape flit is sent to the tile first and the normal flit one cycle
       later. Escape flits and credits pass the stage registered once.
   * - Both VCs of a bridge half able to send
     - The half alternates between the VCs.
   * - The ready handshake and the credit limit (R4)
     - A link comes up only when both sides are ready, with a fresh grant of
       at most 15 per VC, and goes down when either side lowers ``ready``.
   * - A side that lowers ``ready`` for fewer than 16 cycles
     - Forbidden by L7. At ``localK_`` the stage stretches it to 16 cycles,
       takes the tile's local port down in both directions and drops the
       flits it holds.


Resets
======

At the tile, ``rst_n`` is synchronous. It empties the buffers, clears the table
(all entries empty), sets the threshold to 32, and clears all credits, owed
counts and output registers. ``ready`` is low in reset and for 16 cycles after
its release.

At the fabric, each domain's reset is synchronized inside, so the domain's own
ports lower ``ready`` at the third edge of their own clock after the assertion
and the whole domain leaves reset on one edge after release. An ``rst_n``
assertion also lowers ``rowR_*_ready``, three ``link_clk`` edges after the
second ``clk`` edge.

Both clocks must run whenever either runs. With ``link_clk`` stopped while
``clk`` runs, the bridges keep ``ready`` high and stop, so copies toward the
row ports wait in the tiles and hold the flits behind them until the clock runs
again. Each reset must stay asserted for at least 4 cycles of its own clock, so
that the other domain is sure to see it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - All tables are emptied and every threshold returns to 32, so the
       fabric must be configured again. Every flit held in the fabric is
       lost, including those in the bridge FIFOs in both directions.
       ``localK_ready`` and ``rowR_*_ready`` go low and stay low for the reset
       and at least 16 cycles of their own clock after it ends. The bridges'
       link halves stop and clear with the clk halves and resume only after
       ``rst_n`` is released. The bridges' clk halves raise their ``ready``
       only after their handshake with the link halves (Twite-MCR
       specification, Resets), a few cycles after the local ports, and a copy
       toward a row port accepted before that is discarded.
   * - ``link_rst_n`` alone
     - ``rowR_*_ready`` go low. Flits in the bridge FIFOs in both directions
       are lost. The tables and thresholds keep their contents, the local
       ports keep running, and copies toward the row ports are discarded
       while they are down and until the bridge's clk half is up again, at
       most (D + 20T - 18L) / T clk cycles after ``rowR_*_ready`` rises (T
       and L the clk and link_clk periods, D = 1.0 ns). That is 3 cycles at
       equal periods of 1.0 ns and 12 with T = 1.515 ns and L = 0.758 ns
       (Twite-MCR specification, Resets). After release the row ports raise
       ``ready`` at least 16 link cycles later and grant 12 normal and 4
       escape credits.

No port accepts a transfer while the logic behind it is in reset. A flit
offered in the first cycle after a reset ends is ignored and earns no credit.


Configuration rules
===================

The hardware does not check these rules. The reference model's configuration
checker does.

R2, escape trees. For every group g at every router, the escape tree from that
router must follow dimension order: each copy goes along the row to the
destination's column, then north across to the destination's row, then out of
the destination's port. Every branch of the normal tree must also be the first
dimension-order hop toward every destination below it, and the escape tree
reached through the branch's next group ID must deliver to exactly the
destinations of the normal tree below it. A normal tree built along dimension
order with escape masks equal to its normal masks keeps the rule. A tree that
crosses rows first breaks it. Its escaped copies either are lost or close a
cycle of escape buffers, and four such groups deadlock the fabric.

Ordered configuration. Configuration packets whose order matters, and packets
that depend on them (a spike on a group they create, or a configuration
packet routed through such a group), must be injected on the escape VC. A flit
on the escape VC stays there, so they keep their order along a path. On the
normal VC a packet can move to the escape VC at any router and be overtaken.
Configuration packets for the router at the entry point itself, and the
packets that depend on them, may use either VC as long as all of them use the
same one, because no flit changes VC before that router's input. There is no
order between packets from different entry points.

New entries. An entry is complete only after both operation 1 and operation 0.
Writing the next IDs (operation 1) before the masks (operation 0) keeps a new
entry empty until it is complete.
