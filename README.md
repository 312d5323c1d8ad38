# Twite-MCR

Twite-MCR is the multicast spike routing fabric of one quadrant of a neural
inference processor, in ASAP7 at 850 MHz. Eight identical router tiles
(`twite_tile`) sit in a 2x4 mesh inside the fabric top (`twite_fabric`),
which adds a dual-clock link bridge at each end of each row and a register
stage on each cluster's local port. Every router has five ports (north,
south, east, west, local) carrying 48-bit single-flit spike packets over
credit links with a normal and an escape virtual channel, and forks each
packet to the outputs that its group table names.

![Routed router tile after the first pass of detailed routing (run tile-route-5)](runs/tile_route.png)

![Routed fabric after four passes of detailed routing (run fabric-route-4)](runs/fabric_route.png)

The design is not signed off. Both levels have been routed and streamed to
GDS and have had full sign-off runs. Detailed routing converges once it is
given a fourth pass: the fabric (fabric-route-4) ends with 7 router
violations and the tile (tile-route-8, not yet the tile of record) with 118,
but neither is clean, and the fabric misses hold by 10.4 ps at FF. The RTL
is frozen at commit ed85924. Figures below come from the runs and commits
named with them; the tile of record's sign-off figures are from commit
5bfe23b, the fabric's from its layout at commit 1222124, judged with the
configuration and scripts as committed with this README.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Router throughput | 204 Gb/s | 204.00 Gb/s | tile_tb test=workload, ed85924 |
| Hop latency without contention | at most 5 cycles | 2 cycles | tile_tb test=latency, ed85924 |
| Cluster stream through the local stage | 1.0 flit per cycle | 1.000 | fabric_tb test=stream, ed85924 |
| Power virus: share of busy connected outputs | every output, every cycle | 100.0% | fabric_tb test=virus, ed85924 |
| Tile size | about 26,000 cells | 25,995 cells at TABLE_DEPTH 25 | tile-depth-scan, 21d6611 |
| Tile outline at 54% | near square | 83.106 x 83.160 um die, 53.99% | tile-place-depth25, ed85924 |
| Tile placed setup slack at SS, 1.176 ns | WNS at least -0.059 ns | +0.039 ns (ideal clock) | tile-place-depth25, ed85924 |
| Fabric outline | multiple of 50 um, bumps centered | 450 x 200 um, 25.0 um bump margins | fabric-place-450, ed85924 |
| Channels between tiles | at most 12 um | 9.966 to 10.014 um | fabric-place-450, ed85924 |
| Fabric top's own cells | 22,000 planned ceiling | 23,627 at synthesis (signoff's count, tiles left out) | signoff-fabric-2, 1222124 |
| Tile clock skew | 80 ps | 38.7 ps at SS, 36.4 ps at FF (routed, own script); signoff 34.9 ps | tile-route-5, 5bfe23b |
| SLVT share of tile cells | at most 35% | 0.5% (140 of 28,338, routed netlist) | tile-route-5, 5bfe23b |
| Tile setup and hold, extracted | not negative | setup -18.2 ps at SS (13 endpoints), hold +5.0 ps at FF; estimates on an unfinished routing | signoff-tile-2, 5bfe23b |
| Tile static IR drop, own grid | 0.64% at virus power (0.8% at 1.25 times) | VDD 0.414%, VSS 0.440% at 9.42 mW | signoff-tile-2, 5bfe23b |
| Tile routing, DRC, LVS | clean | 8,051 router markers, 368 DRC markers, 480 shorts (first routing pass only) | signoff-tile-2, 5bfe23b |
| Tile routing, DRC, LVS, four passes (candidate) | clean | 118 router violations; signoff: 88 routing markers, 15 DRC markers, 11 shorts; setup -24.6 ps at SS (76 endpoints), slew passes | tile-route-8, 6997b64 |
| Tile hold buffers | (none set) | 453 with the scan order by clock leaf, against about 2,650 | tile-route-6, a9583f8 |
| Fabric setup and hold, extracted, tiles as Liberty views | not negative | setup met at SS; hold -10.4 ps at FF on 7 link inputs into the west bridge | signoff-fabric-2, 1222124 |
| Fabric flat timing (sta, every tile by its own netlist and SPEF) | not negative | setup +4.6 ps at SS in func, SS shift passes; hold -10.4 ps at FF in func and shift (the same link inputs) | flat-timing, 1222124 |
| Fabric clock skew, flat | 100 ps | clk 93.1 ps, link_clk 64.8 ps at SS; 65.4 ps and 55.6 ps at FF (own script) | flat-timing, 1222124 |
| Static IR drop at 1.25 times virus power, each placed tile | 3% a rail | VDD 2.780% at worst (u_tile0), VSS 2.508% (u_tile3), bridges at most 1.415% (own script) | ir-tiles, 1222124 |
| Static IR drop of the top's own cells | 1.76% (signoff's bar for the top) | VDD 1.809% at u_tile0 (4.027% in the middle channel before the via fix), VSS within | signoff-fabric-2, 1222124 |
| Fabric routing, DRC, LVS | clean | 7 router violations after four passes; signoff: 4 routing markers, 305 DRC markers outside the stock rules (all inside the tiles, from tile-route-5), 1 LVS short | fabric-route-4, signoff-fabric-2, 1222124 |

Run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed:

- Specification, interface and design review in `doc/`.
- RTL of every unit at full size, one module per file, in `rtl/`, frozen at
  commit ed85924 (Twite-MCR specification, first section). A later RTL change
  needs a reason from a report, a review or a failing test.
- Reference model (`model/twite_ref.py`), case generators and self-checking
  benches for both levels. `signoff run --only lock,design,bench,coverage`
  passes at both levels with 100% of lines and branches covered, and the
  mutant draws pass at both levels in CI (tile 30 of 30 and 20 of 20, fabric
  28 of 30 and 20 of 20). Both fabric survivors are answered
  ([runs/fabric_mutants.rst](runs/fabric_mutants.rst)): the fabric bench now
  fails on the round-robin one, and `make formal-mutants` (in CI) proves the
  owed-credit one equivalent by k-induction and refutes a control mutant.
- Murphi models of the credit link, the bridge handshake as built, the escape
  rule and the allocation pipeline (`make model`); each shipped model passes
  and each faulty variant fails (Protocol models, `model/README.rst`).
- Our own four-state simulation (`make xcheck`) and scan shift simulation
  (`make scan-tile` on the routed tile, four chains of 991 and 992 flops;
  `make scan-fabric` on the routed fabric, 36 chains).
- Constraints for the modes `func` and `shift` at both levels;
  `signoff run --early` passes on the placed tile and on the synthesized
  fabric.
- The tile routed to GDS with its views (LEF with the M6 bands open, Liberty
  at SS and FF, each from its own session), and a full sign-off run of the
  tile recorded in [runs/signoff_tile_1.rst](runs/signoff_tile_1.rst). Its
  bench, gatesim, equivalence, crossings, power and IR checks pass.
- Scan chains are reordered by clock leaf after the tree, at both levels,
  which cut the tile's hold buffers from about 2,650 to 453
  ([runs/tile_route_6.rst](runs/tile_route_6.rst)).
- The fabric routed to GDS on the routed tile's views (fabric-route-4: four
  passes of detailed routing, 7 violations left) and full sign-off runs of
  the fabric recorded in [runs/signoff_fabric_1.rst](runs/signoff_fabric_1.rst)
  and [runs/fabric_route_4.rst](runs/fabric_route_4.rst). Bench, gatesim,
  mutants, coverage, equivalence, crossings, power, constraints, clocks and
  electrical pass, and setup passes through the tile's views. The 4.03% drop
  in the middle channel of fabric-route-3 was a rail without via stacks and
  is gone; slew and the flat setup miss passed after the repair margins were
  raised.
- Our own checks on the routed fabric: per-tile IR (`make ir-tiles`, every
  tile within 3%, the worst at 2.780%) and flat timing (`make flat-timing`,
  four sessions, results above).
- Views of both levels (`make fabric-views`, `make handoff`), written once on
  fabric-route-3 and tile-route-5, each corner's Liberty from its own session.

Open:

- Neither level is clean after routing. Both converge only in the router's
  fourth pass, which the earlier runs never reached. tile-route-8 ends with
  118 router violations, 11 LVS shorts and setup 24.6 ps short at SS on input
  ports ([runs/tile_route_8.rst](runs/tile_route_8.rst)), and needs more passes
  and its views before it replaces tile-route-5 as the tile of record. The
  tile of record's routing, DRC, LVS, setup, clock slew and slew misses stand
  in `signoff/pending`.
- fabric-route-4 misses hold by 10.4 ps at FF on 7 link inputs into the west
  bridge, because link_clk reaches the west bridge 74 ps after the east one
  at FF although both are balanced at SS. Its VDD drop at u_tile0 is 1.809%
  against signoff's 1.76% for the top, and routing (4 markers), DRC and LVS
  (1 short) follow from the router's last 7 violations. Each stands in
  `signoff/pending` ([runs/fabric_route_4.rst](runs/fabric_route_4.rst)).
- The ECO stage (`make fabric-eco`, `make tile-eco`) has not produced a
  database: on a copy of fabric-route-4 the router took up every net again
  beside the existing wires (189,608 violations at 20% of its first pass) and
  was stopped.
- The clock pin slew of the tile (66.8 ps at TT against 60 ps on 7 pins in
  tile-route-8) is not fixed; a smaller leaf diameter did not split the gated
  leaf it was meant for.
- `make signoff` has not yet run from a clean checkout in one go, although
  each of its steps has run on its own.
- The fabric's own logic is 23,627 cells, over the planned ceiling of 22,000
  (the sign-off size bar of 1.5 times the plan, 33,000, holds).
- Weakness: a mutant that flips the RTL's scan_out tie would go unnoticed,
  since the benches, which also run on the netlist, only require scan_out to
  be known after reset ([runs/signoff_tile_1.rst](runs/signoff_tile_1.rst)).

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
SymbiYosys with yosys-smtbmc and Yices, Verilator, Icarus Verilog, and rumur
(Debian package) for the Murphi models.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench,coverage` and the mutant draw
at both levels, the formal check of the owed-credit mutant
(`make formal-mutants`), the four-state simulation, the tile flow through placement
with its floorplan, scan and supply check and the scan shift simulation, and
`signoff run --early` on the placed tile and the synthesized fabric. On a
clean checkout with an empty HOME it passed in 19.4 minutes at commit
f104d1d (the commits after it change only documents), and in 21.0 minutes at
4545d2f beside the fabric's sign-off run.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench case files in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make tile-place`, `make fabric-place` | runs a level's flow through placement |
| `make tile-check`, `make fabric-check` | holds a placed level to its floorplan and scan targets |
| `make xcheck`, `make scan-tile`, `make scan-fabric` | four-state simulation and scan shift simulation |
| `make formal-mutants` | formal proof that the owed-credit mutant is equivalent, with its control |
| `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-final`, `make tile-views` | the tile's later stages and its views for the fabric |
| `make fabric-cts`, `make fabric-grt`, `make fabric-route`, `make fabric-eco`, `make fabric-final`, `make fabric-views`, `make fabric-pictures` | the fabric's later stages, its views and its layout picture |
| `make tile-clock-check`, `make slvt-share`, `make flat-timing`, `make ir-tiles` | skew, SLVT share, flat timing and per-tile IR against the specification |
| `make signoff` | both levels to GDS, the sign-off command on each and our own checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff` |

`build/` holds every generated file and starts empty on a clean checkout.
