=====================================================
Fabric: supply vias in the channels, and margins
=====================================================

fabric-route-4 rebuilt the fabric from its floorplan at commit 1222124, with
the routed tile of tile-route-5 as before (its views and GDS). It answers
three misses of the first full sign-off run of fabric-route-3
(`First full sign-off run of the fabric <signoff_fabric_1.rst>`_).

Cause of the 4.03% drop
=======================

Sign-off's voltage file for VDD, binned 25 x 12.5 um, stays near 1% over the
whole fabric except for a strip of the middle channel from x = 125 to 225 um
at y = 87.5 to 100 um, which reaches 4.0%. The worst instances all sit on the
channel's lowest row (ROW_351, origin y = 95.85 um, flipped, so its VDD rail
is its bottom edge). VSS has no such strip.

In the routed database the channel's M5 straps start at y = 95.83 um, 1 um
above the tiles' top edge, which is the grid's halo around the tiles. The
rail at 95.85 um lies 11 nm inside the strap's end, and pdngen put no via
stack on it. Counting VIA23 cuts of VDD per rail between x = 140 and 215 um:

.. list-table::
   :header-rows: 1

   * - Rail (y, um)
     - Stacks, tile halo 1.0 um
     - Stacks, tile halo 0.9 um
   * - 95.85 (VDD, lowest channel row)
     - 48 (only beside the tiles)
     - 207
   * - 96.39 to 103.41 (VDD, other rows)
     - 207 each
     - 207 each

That rail was fed along M1 and M2 from the M5 columns between the tiles, 88 um
apart, and the drop peaked halfway between them. The grid's halo around the
tiles is now 0.9 um, against the rows' 1 um, so the straps end 0.1 um past
the first rail. The counts come from a PDN-only run on the floorplan of
fabric-route-3 with each halo. pdngen now warns of 25 crossings without a via
(PDN-0110) where an M6 strap end only grazes an M7 strap by 2 nm; those were
never connected and carry no current.

Margins
=======

The same commit raises the fabric's repair margins: hold 15 ps (was 5),
setup 8 ps and slew 20%. Sign-off had read hold 9.5 ps below the flow's own
figure on the scan inputs of ``clk_rst_n_root_q``, flat timing had read setup
3.3 ps short on tile 0's local outputs, and three input-port wires had reached
0.352 ns of slew once routed. The clock tree's hold pass then added only 5
buffers (it resizes mostly), and repair at global route added 114 buffers on
56 nets for slew. Global route has no overflow (8.55% of resources used,
289,314 um of wire against 284,562 um in fabric-route-3).

Detailed routing
================

Four passes at eight threads, 2 hours 40 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - fabric-route-3
     - fabric-route-4
     - Time (min)
   * - 0
     - 10,282
     - 9,961
     - 51.6
   * - 1
     - 1,081
     - 1,219
     - 63.6
   * - 2
     - 530
     - 668
     - 32.9
   * - 3
     - not run
     - 7
     - 12.4

The fourth pass is the first in which the router rips up nets around each
marker and leaves the global routes. fabric-route-3 stopped one pass short of
it. The 7 that remain are on M3 near the supply straps at the top edge (two
spacing markers, one short, one end-of-line keep-out, three rechecks). The
flow's own static IR report at the final stage reads 1.05% on VDD, against
3.27% in fabric-route-3.

Sign-off
========

Run signoff-fabric-2, ``signoff run signoff/fabric.toml -j 8 --record`` on the
routed fabric (69 minutes, beside other runs):

.. list-table::
   :header-rows: 1

   * - Check
     - fabric-route-3
     - fabric-route-4
   * - electrical
     - slew 0.352 ns on 3 input buffers
     - pass (the pending row is to be removed)
   * - ir
     - VDD 4.027% at a clock buffer in the middle channel
     - VDD 1.809% at u_tile0 (85.3, 53.4 um), against 1.76%; VSS passes
   * - slack
     - hold -4.5 ps at FF, 2 endpoints
     - hold -10.4 ps at FF, 7 endpoints (``row0_west_in_valid`` into the
       west bridge's inbound FIFO counts); setup passes
   * - routing
     - 530 router markers
     - 4 markers (M3, all against VSS)
   * - drc, outside the stock rules
     - 347 markers
     - 305 markers, all inside the tiles
   * - lvs
     - 3 shorts
     - 1 short (VDD to VSS through ``east_out_flit[338]`` and ``net101``)

Its verdict is SIGNOFF FAIL, only because the electrical check now passes
under a pending row that still named the old slew miss; the row is removed.
Every other failing check is OPEN: routing, drc, lvs, slack, ir, and levels
(the tile of record's own run is OPEN). The 305 DRC markers outside the stock
rules (M4 bends 108, M4 spacing 138, V4 spacing 39 and others, in 180 of 900
windows) all lie inside the tile instances, in the first-pass routing of
tile-route-5, and none in the top's own layout. Setup at SS is +4.6 ps
(``row1_west_in_flit[13]`` into the west bridge's inbound FIFO).

The mutant draw of this run, with the fabric bench's new round-robin case,
leaves one survivor, the owed-credit bit that ``make formal-mutants`` proves
equivalent (`Fabric mutant draws <fabric_mutants.rst>`_).

Our own checks on the same layout: ``make flat-timing`` reads setup +4.6 ps
at SS in func (was -3.3 ps), hold +25.1 ps at SS and -10.4 ps at FF in both
modes on the same link inputs as sign-off, and skew of 93.1 ps (clk) and
64.8 ps (link_clk) at SS, 65.4 ps and 55.6 ps at FF. ``make ir-tiles``
passes: the worst tile is u_tile0 on VDD at 2.780% (14.25 mV from the fabric,
3.26 mV from the tile), the bridges reach 1.415%.

``make scan-fabric`` shifts all 36 chains of the routed netlist, each
``scan_out`` repeating its ``scan_in`` after its chain's length (3,017 cycles
in all).

The new hold miss is a skew of the link clock between the east and west
bridges that only the fast corner shows. Both branches were balanced at SS
after the tree (``link_clk_east`` 604.9 ps, ``link_clk_west`` 593.8 ps), but
at FF the west branch's trunk buffer drives a long wire that takes 60.6 ps,
against 19.6 ps on the east side, and the west bridge's registers take the
clock 74 ps after the east bridge's, against which the input delays are set.
Wire delay does not shrink with the cells at the fast corner. Balancing the
link clock at both corners, or giving the two branches the same wire, is the
next fix.

ECO attempt
===========

The ECO stage (``make fabric-eco``) ran on a copy of the routed database.
Its first run stopped at ``insert_buffer`` ("-buffer_cell must be a single
lib cell"), since with both corners loaded a name matches a cell in each
library; the script now takes the first. The second run put six delay cells
before the west bridge's FIFO registers, but repair had resized enough cells
that 1,445 nets were taken up, and the router then received guides for all
260,959 guide segments and routed every net again beside the existing wires:

::

   Completing 20% with 189608 violations.

The run was stopped there. Its router process outlived the stopped make
and was found and killed an hour later, having logged nothing further; it
worked only on the copy. A probe on the routed database of tile-route-8 then
took up the wires of 53 nets and removed the guides of every other net (522
guides left). The router's first pass still needed 4 minutes for the first
10% of the tile, as a full pass does, so its time here goes to each region it
visits and not to the nets it routes. Removing the untouched nets' guides
should stop the double routing, but an ECO will still cost about one full
pass. The stage has not yet produced a database.
