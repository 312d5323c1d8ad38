=====================================
Fabric constraints and first routing
=====================================

Run fabric-route-1 took the fabric from synthesis (commit af0be97, four
threads) through the clock trees, global route and the first pass of detailed
routing. The tile came in as views written from the global-route database of
tile-route-3 (insertion delay 172 to 220 ps at SS), so that the top's trees
were balanced against a tile that has its own tree.

scan_en budget
==============

The locked budget for the scan ports in ``func`` (40% of the period) also
matches ``scan_en``. A first try gave ``scan_en`` that budget against the mean
clock arrival, with its paths into the link_clk registers bounded as
crossings. signoff --early accepted it, but repair after the tree stalled:

::

   [INFO RSZ-0094] ... WNS -556.922 ... u_bridge_row1_west.g_vc[0].u_inbound_fifo.g_word[4].word_q[11]$_DFF_P_/SE

The 1.0 ns bound into link_clk also counted the latency of the reference pin
that the budget is set against, and the tiles' scan_en pins missed by 82 ps,
because the tile's own view asks for ``scan_en`` 359 ps before its clock pin.
``scan_en`` went back to the bound of an asynchronous input (1.0 ns from the
port, hold false path), which signoff --early accepts, and the run was
restarted from synthesis. A clock trunk and balancing buffers had also given
their nets the instances' names, which Yosys rejects when signoff reads the
netlist; the nets now take a suffix.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Setup WNS at SS
     - +1.0 ps
     - -48.6 ps (6 endpoints)
   * - Hold WNS (5 ps margin)
     - -17.8 ps (RSZ-0064)
     - +5.0 ps
   * - Overflow
     - \-
     - 0 on every layer

The setup miss at global route is on the link-side credit counters of the
bridges (``u_bridge_row1_east.u_link_half.credit_q[7]``), from the row ports'
450 ps input budget. Global route uses little of the top: M2 10.3%, M3 11.7%,
M6 0.2%, M7 0.04%.

The first pass of detailed routing took 100 minutes on four threads and left
12,272 violations, most of them on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      316    195      0   1479      0    223      0    119
   Recheck             24   2595      0   1831      0    401      0     22
   Short                5   1002     38    434     32    115     11     52
   eolKeepOut           0   1737      0    376      0    391      0     30

The run was stopped in its second pass, so the fabric has no routed
database, GDS, flat timing or sign-off run from this landing. Where the
violations lie was not examined. The top's own cells sit in the 10 um
channels and at the row ends at a placement density of 0.60. The next run
will take the tile's M2 and M3 capacity settings and be judged by its first
pass.

Design review items R5 (fabric timing with the FIFO words bounded as
crossings) and R9 (IR drop of each placed tile) need the routed fabric and
have not been run. The crossings themselves were checked: signoff's
crossings check passes on this run's global-route netlist with the fabric's
``[[crossing]]`` entries.
