# Twite-MCR

Twite-MCR is the multicast spike routing fabric of one quadrant of a neural
inference processor, in ASAP7 at 850 MHz. Eight identical router tiles
(`twite_tile`) sit in a 2x4 mesh inside the fabric top (`twite_fabric`),
which adds a dual-clock link bridge at each end of each row and a register
stage on each cluster's local port. Every router has five ports (north,
south, east, west, local) carrying 48-bit single-flit spike packets over
credit links with a normal and an escape virtual channel, and forks each
packet to the outputs that its group table names.

![Routed fabric, eight tiles with their bridges and local stages (run fabric-route-5)](runs/fabric_route_5.png)

The router tile signs off: `signoff run signoff/tile.toml` reads SIGNOFF PASS
on tile-route-9 (28 checks, sign-off run signoff-tile-5). The fabric built on
that tile, fabric-route-5, signs off too: `signoff run signoff/fabric.toml`
reads SIGNOFF PASS (29 checks, sign-off run signoff-fabric-4), with the tiles
as their committed views and GDS and their power from the tile's own run. Flat
timing of the whole fabric passes at SS and FF in both modes. The two levels
were built and signed off step by step in one session, not yet by one `make
signoff` from a clean checkout, so the design is not released.

Both layouts were built by the flows at commit 42c6f97 up to detailed routing
and at commit 9a988b4 for the ECO and final stages. In between, the FIFO word
bound of the fabric's constraints was narrowed to D pins (aa5bb26), after the
fabric's routing had started. Both sign-off runs used the configuration and
constraints at 9a988b4 with an empty `signoff/pending`; the commits after it
change documents, run records, one comment and `signoff/pending` only. The RTL is frozen at commit ed85924.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Router throughput | 204 Gb/s | 204.00 Gb/s | tile_tb test=workload in signoff-tile-5, 9a988b4 |
| Hop latency without contention | at most 5 cycles | 2 cycles | tile_tb test=latency in signoff-tile-5, 9a988b4 |
| Cluster stream through the local stage | 1.0 flit per cycle | 1.000 | fabric_tb test=stream, 9a988b4 |
| Power virus | every connected output busy every cycle, every payload bit toggled | 0 idle output-cycles of 64,000; every payload bit inverted between consecutive flits at all 12 exits | fabric_tb test=virus, 9a988b4 |
| Tile outline | at most 6,912 um2 | 83.106 x 83.160 um, 6,911.1 um2 | tile-route-9, 9a988b4 |
| Fabric outline | at most 90,000 um2 | 450 x 200 um, 90,000 um2, bumps centered | fabric-route-5, 9a988b4 |
| Tile cells | 52,000 ceiling (26,000 planned) | 23,286 logic cells, 3,966 flops | signoff-tile-5, 9a988b4 |
| Tile routing, DRC, LVS | clean | 0 router violations after 7 passes; no DRC marker outside the stock classes; LVS clean | tile-route-9, signoff-tile-5 |
| Tile setup at SS, hold at FF | not negative | +11.5 ps, +5.2 ps | signoff-tile-5 |
| Tile clock skew, clock pin slew | 80 ps, 60 ps at TT | 22.3 ps (sign-off), 27.3 ps SS and 23.2 ps FF (own script); slew at most 34.0 ps | signoff-tile-5, tile-clock-check |
| SLVT share | at most 35% | tile 0.4% (116 of 26,040), fabric top 11.5% | slvt-share on the routed netlists |
| Tile static IR drop at virus power | 0.64% (0.8% at 1.25 times) | VDD 0.374%, VSS 0.416% at 10.24 mW | signoff-tile-5 |
| Fabric routing, DRC, LVS | clean | 0 router violations after 7 passes and the ECO stage; no DRC marker outside the stock classes (287,001 in them, not judged); LVS clean | fabric-route-5, signoff-fabric-4 |
| Fabric setup and hold, tiles as Liberty views | not negative | setup +38.1 ps at SS, hold +6.0 ps at FF, in func and shift | signoff-fabric-4 |
| Fabric flat timing (every tile by its netlist and SPEF) | not negative | setup +15.4 ps at SS func, hold +4.1 ps at FF func and shift, +28.2 ps at SS; all four sessions pass | flat-timing, 9a988b4 |
| Fabric clock skew, flat | 100 ps | clk 75.0 ps at SS, 53.6 ps at FF; link_clk 46.9 ps and 36.6 ps | flat-timing, 9a988b4 |
| Fabric static IR drop of the top | 1.76% at virus power | VDD 1.14% at u_tile4, VSS 0.99% (tiles at 10.24 mW each, 99.97 mW in all) | signoff-fabric-4 |
| Static IR drop at 1.25 times virus power, each placed tile | 3% a rail | VDD 1.892% at worst (u_tile4), VSS 1.759% (u_tile7), bridges and local stages at most 1.027% (own script) | ir-tiles on signoff-fabric-4 and signoff-tile-5 |
| Scan shift | every chain shifts | tile 4 chains of 991 and 992 flops on the routed tile; fabric 36 chains shifted on the routed fabric | scan-tile, scan-fabric, 9a988b4 |

Sign-off run names count the full runs of each level. signoff-tile-5 is the
tile's fifth; the fourth, on the same layout, failed only on rows of
`signoff/pending` under which nothing failed any more. The fabric's runs are
named in its record. Run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- RTL of every unit at full size, one module per file, in `rtl/`, frozen at
  commit ed85924 (Twite-MCR specification, first section).
- Reference model (`model/twite_ref.py`), case generators and self-checking
  benches for both levels, with 100% of lines and branches covered and the
  mutant draws passing at both levels in CI. Both fabric survivors are
  answered ([runs/fabric_mutants.rst](runs/fabric_mutants.rst)).
- The power stimuli: the tile's workload inverts every payload bit of every
  flit on all five inputs and keeps every output busy, and the fabric's virus
  keeps every connected tile output busy in every cycle of its window with
  every payload bit inverted; both benches fail on an idle output-cycle or a
  bit that keeps its value.
- Murphi models (`make model`), four-state simulation (`make xcheck`) and
  scan shift simulation at both levels.
- The tile of record, tile-route-9
  ([runs/tile_route_9.rst](runs/tile_route_9.rst)): routed to zero by the
  router's own end condition, ECO stage, SIGNOFF PASS. Its LEF and Liberty at
  SS, TT and FF are committed in `flow/tile/views`, and sign-off checks that
  they equal the ones the flow builds.
- The fabric of record, fabric-route-5
  ([runs/fabric_route_5.rst](runs/fabric_route_5.rst)): clock trunks built as
  repeated, mirrored chains (the FF hold miss of fabric-route-4 is gone), a
  grid strengthened above M6 from a per-layer split of the drop, routed to
  zero, ECO stage (19 delay cells for hold, 37 nets rerouted in 5 minutes),
  flat timing passing in every corner and mode.
- The ECO stage (`make tile-eco`, `make fabric-eco`) changes only the cells it
  names, keeps every other net's wires and guides, and routes incrementally.
- Timing exceptions: each counted by endpoints in the specification (Timing
  budgets, Timing exceptions), and the FIFO word bound narrowed to D pins.
- `make signoff` runs both levels side by side from the committed tile views.

Open:

- `make signoff` has not run from a clean checkout in one go. This session
  built and signed off the two levels one step at a time, with the tile and
  the fabric routing side by side (3 h 3 min and 2 h 58 min of detailed
  routing), so a whole run is expected to take about four and a half hours;
  its time is not yet recorded. The release is judged by such a run.
- The fabric of record was routed on tile-route-5's abstract, which differs
  from tile-route-9's only by six small M6 obstruction rectangles in a band;
  its GDS, timing views and power are tile-route-9's.
- Two runs' findings are listed as weaknesses, not fixed: the fabric's virus
  toggles the input header bits (47:40) of a tile 0.749 times a cycle against
  0.499 in the tile's own power run, so the tile's run bounds a placed tile's
  port activity in total (about 460 against 367 toggles a cycle) but not at
  every port group; and with period-2 stimulus the buffer entries' payload
  flops keep their value in both power runs.
- The tile's first routing pass still has 10,561 markers, most of them M2
  end-of-line keep-outs at the cells' pin access; they were read by layer
  only, and the router clears them in its later passes.
- The hand-off views (`make handoff`) and the integration notes' clock,
  timing and IR tables still come from earlier layouts; the fabric's LEF
  from `make fabric-views` keeps the M6 bands closed.
- The fabric's own logic is 22,025 cells at sign-off (23,627 at synthesis),
  around the planned ceiling of 22,000 (the sign-off size bar of 33,000
  holds).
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
clean checkout with an empty HOME it passed in 18.7 minutes at commit
9a988b4, beside the fabric's ECO and final stages, and in 16.8 minutes at
cd3b0e4, whose changes since are documents and run records.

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
| `make tile-clock-check`, `make slvt-share`, `make flat-timing`, `make ir-tiles`, `make port-toggles` | skew, SLVT share, flat timing, per-tile IR against the specification, and the toggle rates at every placed tile's ports against the tile's own power run |
| `make tile-views-commit` | copies the tile's abstract and Liberty from `make tile-views` into `flow/tile/views` |
| `make signoff` | both levels to GDS, the sign-off command on each and our own checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff` |

`build/` holds every generated file and starts empty on a clean checkout.
