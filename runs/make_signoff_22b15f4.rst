==============================================
make signoff with the final stages guarded
==============================================

After the release we changed each level's final stage to run ORFS's
``finish`` only when the checksums of its inputs change, since ``make
handoff`` had streamed both GDS files again (see make signoff from a clean
checkout, and the release runs). To show the guard in a whole run, we cloned
commit 22b15f4 into an empty folder and ran ``make signoff`` once more, on
the same 15-core machine, beside a CI run and a netlist simulator build for
part of the time. It ended after 164 minutes with exit status 0 (159 at
6dc9059).

The layouts are tile-route-11 and fabric-route-7, the sign-off runs
signoff-tile-7 and signoff-fabric-6, and the release runs release-tile-3 and
release-fabric-3.

Results
=======

The design and the flow settings are those of 6dc9059, and the run
reproduced it exactly:

- Both routed databases (``5_2_route.odb``) have the same sha1 as at
  6dc9059, after the same router passes (tile 10,561 / 1,883 / 1,306 / 36 /
  2 / 2 / 0, fabric 10,619 / 1,260 / 603 / 13 / 2 / 2 / 0).
- The final netlists are byte-equal, and the SPEF files differ only in their
  date line.
- signoff-tile-7 (29 checks) and signoff-fabric-6 (30 checks) passed, and
  every figure in both reports equals signoff-tile-6's and
  signoff-fabric-5's, except the RTL simulation time.
- The own checks (xcheck, scan shift at both levels, tile clock check, flat
  timing in all four corners and modes, SLVT share, per-tile IR and port
  toggles) printed the same lines.

The guard held. ``make handoff`` reached ``tile-final`` and
``fabric-final`` again, and both ``6_final.gds`` files kept the times of
their first streaming (19:15 and 19:20 UTC, before either sign-off run). The
hand-off manifest found each handed-over GDS equal to the stream that its
sign-off run read.

Release runs
============

``signoff run --release`` then ran on both levels at 22b15f4, the tile into
its own folder and the fabric reading the tile's sign-off run in
``build/signoff/tile`` as usual, with no file moved between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - release-tile-3
     - tile
     - SIGNOFF PASS, 29 checks passed
   * - release-fabric-3
     - fabric
     - SIGNOFF PASS, 30 checks passed, levels and record among them

At 6dc9059 the fabric's release run had to be repeated on a re-run tile
folder. Here both passed at the first attempt. The fabric's release run
reports the same figures as signoff-fabric-5::

    power_mw=99.893 period_ns=1.176 setup_slack_ns=0.037328 hold_slack_ns=0.006183
    timed_endpoints=51858 exceptions=17 excepted_endpoints=21132
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults
