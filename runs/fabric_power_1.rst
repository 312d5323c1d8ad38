=================================
Fabric power with the tiles flat
=================================

Sign-off gives the fabric's power at the virus only, and counts each tile at
the power of the tile's own workload run. We wanted the power at a sustained
workload too, and each placed tile's power at the activity it really sees.
``make fabric-power`` (``tests/power/run_flat_power.sh``) does both. It
builds the fabric bench with Verilator on the routed fabric netlist and the
eight tiles' routed netlists, with zero-delay cell models from the SS
Liberty files, runs the bench's ``virus`` and ``sustained`` tests, dumps every
cell pin over the window that the run prints, and times the result in sta at
SS with the flow's parasitics of both levels and the fabric's ``func`` SDC.
Both tests must pass on the netlists, and at least 95% of the connected cell
pins must take their activity from the dump (or be clock or constant pins).

Run fabric-power-1 used the netlists and parasitics of fabric-route-6 and
tile-route-10 from the ``make signoff`` run at commit 6dc9059. The ``make
signoff`` run at commit 22b15f4 gave byte-equal netlists, and parasitics that
differ only in the date line.

Getting the activity onto the pins
==================================

sta's ``read_vcd`` looks each dumped signal up as a pin, so the nets of the
netlist are not enough and the cells' own ports must be dumped. With the cell
models left untraced, no pin took an activity and the script stopped at its
coverage check. Tracing the bench's own variables stops Verilator 5.046 with
an internal error (V3Localize), so the bench is compiled from a copy with
tracing off. In the second try the fabric top's own cells were missing from
the dump too, because they lie in the bench's instance ``dut``. The copy now
switches tracing on around that instance only. Verilator's VCD writer also
ignores ``$dumpoff``, so the dump opens when the bench's window opens and
``tests/power/cut_vcd.py`` cuts it where the window closes. sta counts a
dump's duration from its first to its last timestamp.

.. list-table::
   :header-rows: 1

   * - Try
     - Dumped
     - Pins with activity
     - Virus total
   * - 1
     - nets only
     - none, the coverage check failed
     - not valid
   * - 2
     - tiles' cells, top's own cells missing
     - 802,392 of 913,865 (87.8%)
     - 92.16 mW, not valid (the top's cells propagated)
   * - 3 (fabric-power-1)
     - every cell pin under ``dut``
     - 902,152 from the dump, 7,837 clock or constant, 0 without
     - 87.34 mW

Results
=======

Both runs cover 524.799 to 2,880.799 ns (2,000 cycles of clk at 1.176 ns)
and ended with ``BENCH PASS`` on the netlists::

    FIGURE virus_busy_pct 100.0
    FIGURE sustained_busy_pct 100.0
    fabric power: virus 902152 of 909989 connected cell pins from the simulation, 7837 clock or constant (100.0%)
    fabric power: virus total 87.343 mW at SS
    fabric power: sustained total 76.067 mW at SS
    FABRIC POWER PASS

.. list-table::
   :header-rows: 1

   * - Part
     - Virus (mW)
     - Sustained (mW)
   * - u_tile0
     - 8.734
     - 7.736
   * - u_tile1
     - 8.633
     - 7.672
   * - u_tile2
     - 8.632
     - 7.664
   * - u_tile3
     - 8.700
     - 7.704
   * - u_tile4
     - 8.703
     - 7.710
   * - u_tile5
     - 8.613
     - 7.661
   * - u_tile6
     - 8.618
     - 7.659
   * - u_tile7
     - 8.686
     - 7.700
   * - top's own cells
     - 18.023
     - 14.561
   * - total
     - 87.343
     - 76.067

Sign-off's virus figure is 99.89 mW, with each tile at 10.24 mW and the top's
own cells at 17.96 mW (signoff-fabric-5). The flat top's own figure is
within 0.4% of that, and the placed tiles draw 14.7% to 15.9% less than the
tile's own run. The virus split by group is 19.65 mW sequential, 47.55 mW
combinational and 20.15 mW clock, with 3.88 mW of leakage.

The simulator took 15 minutes to build on 8 jobs, beside a routing run. Each
simulation took 25 to 30 s and wrote a dump of 430 to 480 MB, and each sta
session about 6 minutes, most of it reading the dump and the nine SPEF files.

Not covered: glitch power, since the cells have no delay; the sign-off
extraction, since the script reads the flow's SPEF; and any corner but SS.
