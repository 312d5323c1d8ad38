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

The design is not signed off. The tile has been taken to GDS and through a
full sign-off run, but its detailed routing stopped after the first pass, so
routing, DRC and LVS fail. The fabric has been taken through global route
and one pass of detailed routing, with no GDS and no full sign-off run yet.
The RTL is not frozen. Figures below come from the commits named with them;
the tile sign-off figures are from commit 5bfe23b.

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
| Fabric placed setup slack at SS | not negative | +0.021 ns (ideal clocks) | fabric-place-450, ed85924 |
| Fabric top's own cells | 22,000 planned ceiling | 24,246 at synthesis | fabric-place-450, ed85924 |
| Tile clock skew | 80 ps | 38.7 ps at SS, 36.4 ps at FF (routed, own script); signoff 34.9 ps | tile-route-5, 5bfe23b |
| SLVT share of tile cells | at most 35% | 0.5% (140 of 28,338, routed netlist) | tile-route-5, 5bfe23b |
| Tile setup and hold, extracted | not negative | setup -18.2 ps at SS (13 endpoints), hold +5.0 ps at FF; estimates on an unfinished routing | signoff-tile-2, 5bfe23b |
| Tile static IR drop, own grid | 0.64% at virus power (0.8% at 1.25 times) | VDD 0.414%, VSS 0.440% at 9.42 mW | signoff-tile-2, 5bfe23b |
| Tile routing, DRC, LVS | clean | 8,051 router markers, 368 DRC markers, 480 shorts (first routing pass only) | signoff-tile-2, 5bfe23b |
| Fabric clock skew | 100 ps | not measured on a routed fabric | |
| Fabric setup at global route | not negative | -48.6 ps on 6 bridge credit counters | fabric-route-1, af0be97 |
| Fabric routing, timing, IR per tile, DRC, LVS | see the specification | not run: no routed fabric | fabric-route-1, af0be97 |

Run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed:

- Specification, interface and design review in `doc/`.
- RTL of every unit at full size, one module per file, in `rtl/`.
- Reference model (`model/twite_ref.py`), case generators and self-checking
  benches for both levels. `signoff run --only lock,design,bench,coverage`
  passes at both levels with 100% of lines and branches covered, and the
  mutant draws pass at both levels in CI (tile 30 of 30 and 20 of 20, fabric
  28 of 30 and 20 of 20; the two fabric survivors are explained in
  [runs/fabric_mutants.rst](runs/fabric_mutants.rst)).
- Murphi models of the credit link, the bridge handshake as built, the escape
  rule and the allocation pipeline (`make model`); each shipped model passes
  and each faulty variant fails (Protocol models, `model/README.rst`).
- Our own four-state simulation (`make xcheck`) and scan shift simulation
  (`make scan-tile` on the routed tile, four chains of 991 and 992 flops;
  `make scan-fabric` on the placed fabric, 36 chains).
- Constraints for the modes `func` and `shift` at both levels;
  `signoff run --early` passes on the placed tile and on the synthesized
  fabric, and signoff's crossings check passes on the fabric's global-route
  netlist with the listed crossings.
- The tile routed to GDS with its views (LEF with the M6 bands open, Liberty
  at SS and FF, each from its own session), and a full sign-off run of the
  tile recorded in [runs/signoff_tile_1.rst](runs/signoff_tile_1.rst). Its
  bench, gatesim, equivalence, crossings, power and IR checks pass.

Open:

- Tile detailed routing does not converge. Padding and leaving M2 to pin
  access cut the violations after the second pass from 3,604 to 2,198, but
  the pass after that still left 1,829, so the routed tile of this landing is
  the first pass alone ([runs/tile_route_3.rst](runs/tile_route_3.rst)).
  Its routing, DRC, LVS, setup (-18.2 ps), clock slew and slew misses stand in
  `signoff/pending`.
- The fabric's detailed routing left 12,272 violations after its first pass
  and was stopped ([runs/fabric_route_1.rst](runs/fabric_route_1.rst)). The
  fabric has no GDS, flat timing, per-tile IR or sign-off run yet. Its setup at
  global route misses by 48.6 ps on six bridge credit counters.
- The flat timing script (`make flat-timing`), the per-tile IR script
  (`make ir-tiles`), the fabric views (`make fabric-views`) and `make signoff`
  are written but have not run, because they need the routed fabric.
- The RTL is not frozen: the fabric's first full run has not yet shown
  whether it calls for RTL changes.
- The fabric's own logic is 24,246 cells, over the planned ceiling of 22,000
  (the sign-off size bar of 1.5 times the plan, 33,000, holds).

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, and rumur (Debian package) for the Murphi models.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run --only lock,design,bench,coverage` and the mutant draw
at both levels, the four-state simulation, the tile flow through placement
with its floorplan, scan and supply check and the scan shift simulation, and
`signoff run --early` on the placed tile and the synthesized fabric. On a
clean checkout with an empty HOME it passed in 17.9 minutes at commit
c8e6af6, with the flow and the mutant draws side by side.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench case files in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make tile-place`, `make fabric-place` | runs a level's flow through placement |
| `make tile-check`, `make fabric-check` | holds a placed level to its floorplan and scan targets |
| `make xcheck`, `make scan-tile`, `make scan-fabric` | four-state simulation and scan shift simulation |
| `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-final`, `make tile-views` | the tile's later stages and its views for the fabric |
| `make fabric-cts`, `make fabric-grt`, `make fabric-route`, `make fabric-final`, `make fabric-views` | the fabric's later stages and its views |
| `make tile-clock-check`, `make slvt-share`, `make flat-timing`, `make ir-tiles` | skew, SLVT share, flat timing and per-tile IR against the specification |
| `make signoff` | both levels to GDS, the sign-off command on each and our own checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff` |

`build/` holds every generated file and starts empty on a clean checkout.
