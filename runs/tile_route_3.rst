=====================================
Tile routing: cell padding and M2
=====================================

Runs tile-route-3 to tile-route-5 took the depth-25 tile from a new synthesis
(commit ef412ef, eight threads to placement, six to global route) through the
clock tree and global route again, after tile-route-1 had stalled in detailed
routing at 3,253 violations (`Tile clock tree and first routing
<tile_route_1.rst>`_). The settings below were first given on make's command
line and in a hook outside the repository, and commit 5bfe23b made them the
flow's own, unchanged.

Cell padding
============

tile-route-3 gave every cell one site of padding on each side in global and
detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``,
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) and lowered the density addition
to 0.05, so that the placer spreads into the corners and keeps space between
neighbours for pin access. Cell density in 8.1 um bins after global route
(north at the top):

::

   tile-route-1 (no padding, 0.20)        tile-route-3 (padding 1, 0.05)
     0 36 62 62 63 60 65 23  0  0          20 49 54 57 55 60 56 58 44  0
    ...                                    ...
    26 87 83 64 67 67 68 73 87 76          73 73 70 62 72 67 59 67 77 75
    23 79 84 56 65 70 65 69 78 51          77 81 52 56 66 53 51 62 75 79
     0 41 88 83 86 89 82 68 16  0          17 78 75 78 79 76 76 64 62 33

Hold repair again added about 2,650 delay cells, nearly one a flop: 3,734 of
3,964 endpoints missed hold after the tree, most of them scan inputs. Those
cells make 10 to 15% of the area of the two southern rows of bins.

Global route had no overflow, with setup at +0.2 ps and hold met at both
corners. The first pass of detailed routing left 14,017 violations after
31 minutes, against 15,330 in tile-route-1, and most of them on M2:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0    926      0    169      0    103
   Metal Spacing       14      0    353      0   1096      0    227
   Recheck              7      0   1529      0   1043      0    270
   Short                0      1   1236     38    407     21    207
   eolKeepOut           0      0   4824      0    555      0    463

Padding alone did not change the picture, so the run was stopped in its
second pass.

M2 left to pin access
=====================

Global route had filled M2 to 60% of its adjusted capacity while M5 and M6
stayed below 17%, and every cell pin is reached on M2. tile-route-4 kept the
placement and tree of tile-route-3 and set the global-route capacity
adjustments to 0.5 on M2, 0.35 on M3 and 0.2 on M4 to M6 in the hook before
global routing, in place of the platform's 0.25 on every layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - tile-route-3 demand
     - tile-route-4 demand
   * - M2
     - 98,568
     - 73,379
   * - M3
     - 122,104
     - 111,176
   * - M4
     - 61,671
     - 79,979
   * - M5
     - 27,968
     - 42,282
   * - M6
     - 10,791
     - 17,024

Setup at global route was +2.7 ps and hold was met at both corners. The first
pass of detailed routing then left 11,612 violations (M2 end-of-line
keep-out 3,789, M2 shorts 655), a fifth fewer than tile-route-3.

Its later passes ran at 35 to 47 minutes each on eight threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - tile-route-1
     - tile-route-4
   * - 0
     - 15,330
     - 11,612
   * - 1
     - 3,604
     - 2,198
   * - 2
     - 3,253
     - 1,829

After pass 2 the M2 end-of-line keep-out was still the largest kind (807
after pass 1). At a fifth fewer violations a pass, the run could not have
converged before this work had to land, so it was stopped after pass 2. A
routed database was needed for the views, the fabric and the first full
sign-off run, so tile-route-5 repeated the first pass alone on the same global
route (``DETAILED_ROUTE_ARGS="-verbose 1 -droute_end_iter 0"`` on make's
command line, eleven threads) and carried the result, with its violations,
through to GDS. That database is the one that every later record of this
landing uses.

The causes left are the M2 end-of-line rules at pin access, which the router
resolves slowly, and the delay cells of hold repair. The next steps are to
restitch the scan chains after the tree by leaf clock net, so that fewer of
the 2,650 delay cells are needed on scan inputs, and to judge the result by
the second pass of detailed routing rather than the first.
