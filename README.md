# Twite-MCR

Twite-MCR is the multicast spike routing fabric of one quadrant of a neural
inference processor, in ASAP7 at 850 MHz. Eight identical router tiles
(`twite_tile`) sit in a 2x4 mesh inside the fabric top (`twite_fabric`),
which adds a dual-clock link bridge at each end of each row and a register
stage on each cluster's local port. Every router has five ports (north,
south, east, west, local) carrying 48-bit single-flit spike packets over
credit links with a normal and an escape virtual channel, and forks each
packet to the outputs that its group table names.

![Routed fabric, eight tiles with their bridges and local stages (fabric-route-6, make signoff at commit 6dc9059)](runs/fabric_route_6.png)

## Release 1.1

Release 1.1 is the design at commit f9d54bd. Its layout is the same build as
release 1.0's, at 1176 ps (850 MHz), and it is now judged at two speed
grades: levels `tile` and `fabric` at 850 MHz, and `tile_1ghz` and
`fabric_1ghz` at 1.0 GHz on the same GDS, netlists and benches. The 850 MHz
grade is signed off; the 1.0 GHz grade is not closed and stands as open.

The run of record ([runs/make_signoff_0a13767.rst](runs/make_signoff_0a13767.rst))
is one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
0a13767 (147 minutes on the 15-core machine), which built both levels to GDS
(layouts tile-route-13 and fabric-route-8) and found two faults of our own:
the flat timing check read the clock spread after its path-class queries,
and the fabric's sign-off took the tile's 1.0 GHz run as its macro's run. Both
were fixed (f35a532, 6503886), and `make signoff SIGNOFF_RECORD=--record` ran
again in the same folder at 6503886 with every build stage up to date (65
minutes): SIGNOFF PASS at `tile` (signoff-tile-9) and `fabric`
(signoff-fabric-8), SIGNOFF OPEN at `tile_1ghz` (signoff-tile_1ghz-2) and
`fabric_1ghz` (signoff-fabric_1ghz-2), every own check of the 850 MHz grade
passing and the hand-off written and read back. Every 850 MHz figure equals
release 1.0's. f9d54bd adds the renewed `runs/signoff.csv` and nothing a
build reads. `signoff run --release` then passed on `tile` and `fabric` at f9d54bd, on
the first attempt: release-tile-4 (SIGNOFF PASS, 28 checks) and
release-fabric-4 (SIGNOFF PASS, 29 checks). The 1.0 GHz levels are open, so
they have no release run. A `make signoff` from a clean checkout of f9d54bd
itself was not run.

Release 1.0 was the design at commit 6dc9059, signed off at 850 MHz by one
`make signoff` from a clean checkout (159 minutes, signoff-tile-6 and
signoff-fabric-5, release runs release-tile-2 and release-fabric-2;
[runs/make_signoff_6dc9059.rst](runs/make_signoff_6dc9059.rst)), and again
from 22b15f4 ([runs/make_signoff_22b15f4.rst](runs/make_signoff_22b15f4.rst)).
The RTL is frozen at commit ed85924.

## Speed grade 1.0 GHz (open)

The constraints take the period of `clk` from `CLK_PERIOD_PS` (1176 unless
set); `link_clk` stays at 1.000 ns and scan shift at 100 MHz. The plan, the
re-timing of the release by path class, the tile port split at 1.0 ns and the
Vt and sizing plan are in the specification (Speed grade 1.0 GHz), and every
attempt is recorded in [runs/grade_1ghz_plan.rst](runs/grade_1ghz_plan.rst).
On the layout of record the 1.0 GHz levels read setup -164.5 ps (tile, table
write) and -112.9 ps (fabric, local inputs); hold, power, IR drop, skew and
every other check of the tile pass at that grade, and the fabric's levels
check is open only because the tile's 1.0 GHz run is.

Three attempts to close the tile at 1.000 ns, each judged at global route:

1. tile-route-12: the tile flow at 1.000 ns with the 1.0 GHz port split.
   Every class met at global route (arrival +3.9 ps); routed, sign-off read
   setup -32.1 ps on the arrival class (routed wire 138 ps against 74 at
   global route) and 13 slew misses left by the ECO.
2. tile-grt-1ghz-2 and tile-route-14: repair 30 ps beyond zero and setup
   mended by Vt swaps in place in the ECO. Global route met every class with
   +23.7 ps on the arrival class. Routed, sign-off read setup +7.8 ps and
   hold +5.5 ps at 1.0 GHz (+77.5 ps at 850 MHz), every path class met, and
   18 slew misses on one net left by the ECO: the best tile at 1.0 GHz, and
   short only on slew.
3. tile-grt-1ghz-3: resistance-aware global routing on attempt 2's clock
   tree. Three classes gained 3 to 16 ps, the binding arrival class none
   (+23.1 ps), so it was not routed to the end.

The fabric has not been built on a 1.0 GHz tile, so `fabric_1ghz` has no
layout of its own. The grade's open items stand in `signoff/pending`.

## Targets and results

Figures of the layout of record come from the runs at 6503886 on the layouts
of make signoff at 0a13767 (signoff-tile-9, signoff-tile_1ghz-2,
signoff-fabric-8, signoff-fabric_1ghz-2 and the own checks of the same run),
unless the Run column says otherwise. The 1.0 GHz column judges that same
layout at 1.000 ns; limits that differ by grade are given for both.

| Target (specification) | Limit | 850 MHz | 1.0 GHz | Run |
|---|---|---|---|---|
| Router throughput | 204 Gb/s; 240 Gb/s | 204.00 Gb/s | 240.0 Gb/s (204 on the bench's 0.85 GHz scale, over 0.85 x 1.0 ns) | tile_tb test=workload in the tile runs |
| Hop latency without contention | at most 5 cycles | 2 cycles | 2 cycles | tile_tb test=latency |
| Cluster stream through the local stage | 1.0 flit per cycle | 1.000 | 1.000 | fabric_tb test=stream |
| Power virus | every connected output busy every cycle, every payload bit toggled | 0 idle output-cycles of 64,000; every payload bit inverted at all 12 exits | the same | fabric_tb test=virus |
| Tile outline | at most 6,912 um2 | 83.106 x 83.160 um, 6,911.1 um2 | same layout | tile-route-13 |
| Fabric outline | at most 90,000 um2 | 450 x 200 um, 90,000 um2, bumps centred | same layout | fabric-route-8 |
| Tile cells | 52,000 ceiling (26,000 planned) | 23,286 logic cells, 3,966 flops | same layout | signoff-tile-9 |
| Tile routing, DRC, LVS | clean | 0 router violations after 7 passes; no DRC marker outside the stock classes; LVS clean | the same | tile-route-13, signoff-tile-9 |
| Tile setup at SS, hold at FF | not negative | +11.5 ps, +5.2 ps | setup -164.5 ps (open), hold +5.2 ps | tile runs |
| Tile outputs (port budget) | not negative | met | -11.5 ps on `east_ready` to `south_ready` (open) | signoff-tile_1ghz-2 |
| Tile clock skew, clock pin slew | 80 ps, 60 ps at TT | 22.3 ps (sign-off), 27.3 ps at SS and 23.2 ps at FF (own script); slew at most 34.0 ps | the same | tile runs, tile-clock-check |
| SLVT share | at most 35% | tile 0.4% (116 of 26,040 cells), fabric top 11.7% (3,522 of 30,179) | same layout | slvt-share |
| Tile power at the workload, SS | none | 10.24 mW | 11.98 mW | tile runs |
| Tile static IR drop at virus power | 0.64% (0.8% at 1.25 times) | VDD 0.374%, VSS 0.416% | VDD 0.438%, VSS 0.488% | tile runs |
| Fabric routing, DRC, LVS | clean | 0 router violations after 7 passes and the ECO stage; no DRC marker outside the stock classes; LVS clean | the same | fabric-route-8, signoff-fabric-8 |
| Fabric setup and hold, tiles as Liberty views | not negative | setup +37.3 ps at SS, hold +6.2 ps at FF, in func and shift | setup -112.9 ps (open, `local0_in_vc` into a local stage), hold +6.2 ps | fabric runs |
| Fabric flat timing (every tile by its netlist and SPEF) | not negative | setup +15.4 ps at SS func, hold +3.6 ps at FF and +28.2 ps at SS, in both modes | setup -160.6 ps at SS func (open); hold as at 850 MHz | flat-timing |
| Tile to tile through the channel, flat (port split) | not negative | +236.1 ps | +60.1 ps | flat-timing |
| Fabric clock skew, flat | 100 ps | clk 80.4 ps at SS, 59.4 ps at FF; link_clk 54.4 ps and 41.4 ps | the same | flat-timing |
| Fabric power at the virus, SS | none | 99.89 mW (each tile at its run's 10.24 mW); flat 87.34 mW, sustained workload 76.07 mW | 116.36 mW (11.98 mW a tile); flat 101.55 mW, sustained 88.29 mW | fabric runs, fabric-power |
| Fabric static IR drop of the top | 1.76% at virus power | VDD 1.139% at u_tile4, VSS 0.991% at u_tile7 | VDD 1.331%, VSS 1.158% | fabric runs |
| Static IR drop at 1.25 times virus power, each placed tile | 3% a rail | VDD 1.892% (u_tile4), VSS 1.759% (u_tile7); the top's own cells at most 1.077% | VDD 2.212% (u_tile4), VSS 2.058% (u_tile7); top's own cells at most 1.261% | ir-tiles ([doc/ir_drop.rst](doc/ir_drop.rst)) |
| Scan shift | every chain shifts | tile 4 chains of 991 and 992 flops; fabric 36 chains, the longest 2,761 flops | scan shift stays at 100 MHz | scan-tile, scan-fabric |

The DRC deck ran on the windows that sign-off draws (36 of the tile's 81 and
180 of the fabric's 900), and ASAP7 has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins without extracting devices. Run records are
in [runs/](runs/runs.rst).

## What is closed and what is open

Closed:

- Release 1.1 at 850 MHz: both levels SIGNOFF PASS on the layout of record,
  the own checks of that grade passing, the hand-off written and read back,
  and the release runs, as above. `runs/signoff.csv` now holds the figures of
  the run of record at each level and grade (the fabric's had been
  fabric-route-5's).
- Release 1.0, and `make signoff` with the final stages guarded from a clean
  checkout of 22b15f4 ([runs/make_signoff_22b15f4.rst](runs/make_signoff_22b15f4.rst)).
- Specification, interface, design review (with rows G1 to G3 of the 1.0 GHz
  grade), integration notes (with the M6 band wire's resistance,
  capacitance and Elmore delay) and the IR drop document with both grades, in
  `doc/`. The design review gives every R, S and G case with the test or run
  that covers it and its result.
- RTL of every unit at full size, one module per file, in `rtl/`, frozen at
  commit ed85924.
- Reference model (`model/twite_ref.py`), case generators and self-checking
  benches for both levels, with 100% of lines and branches covered and the
  mutant draws passing at both levels in CI and sign-off. The fabric's
  survivor is proved equivalent ([runs/fabric_mutants.rst](runs/fabric_mutants.rst)).
  The benches are locked for this job and unchanged.
- The power stimuli: the tile's workload inverts every payload bit of every
  flit on all five inputs and keeps every output busy, and the fabric's virus
  keeps every connected tile output busy in every cycle of its window with
  every payload bit inverted. Both benches fail on an idle output-cycle or a
  bit that keeps its value. The fabric bench's sustained workload runs the
  virus traffic at the rated throughput with random payloads.
- Power and IR drop at both grades on the layout of record: sign-off power of
  the tile and the fabric, the fabric's power with every tile flat at the
  virus and the sustained workload (`make fabric-power`), and the drop at
  1.25 times the virus power at every placed tile (`make ir-tiles`), in the
  table above and in [doc/ir_drop.rst](doc/ir_drop.rst).
- Murphi models (`make model`, part of `make check`), four-state simulation
  (`make xcheck`) and scan shift simulation at both levels.
- The tile's LEF and Liberty at SS, TT and FF are committed in
  `flow/tile/views`, and sign-off checks that they equal the ones the flow
  builds. The fabric starts from them while the tile builds.
- The ECO stage (`make tile-eco`, `make fabric-eco`) changes only the cells it
  names, keeps every other net's wires and guides, and routes incrementally.
  In the run of record it repaired 20 slew misses on the tile and put 16
  delay cells into the fabric for hold.
- Timing exceptions, each counted by endpoints in the specification (Timing
  budgets, Timing exceptions). The 1.0 GHz grade adds none.
- Hand-off views (`make handoff`): GDS, LEF with the M6 bands open, Liberty
  at SS, TT and FF, netlists, SPEF of both levels and the SDC of each mode at
  each grade, each read back by a tool that uses it, with a manifest of
  checksums that names both grades.

Open:

- The 1.0 GHz grade (above, and `signoff/pending`): `tile_1ghz` and
  `fabric_1ghz` are OPEN on the layout of record (setup -164.5 and -112.9
  ps), flat timing at 1.0 ns fails at SS func (-160.6 ps), the best tile built
  at 1.0 ns is given above, and no fabric has been built on a 1.0 GHz tile.
  `make signoff` runs all four levels, so it ends with a failure at the
  1.0 GHz grade's flat timing while that grade is open.
- Flat hold at FF is +3.6 ps on the layout of record. The worst path runs
  from local stage 7's `tile_out_vc_q` into tile 7's `cfg_order_q[2]`: the top
  register's clock arrives at 302.6 ps and the tile register's at 379.1 ps, so
  76.5 ps of the 80 ps skew budget falls against hold. The fix at its cause
  (the top's local stage registers clocked later, towards the tiles'
  insertion, with the reset leaves into the tiles kept early, since their
  setup has +31.9 ps) needs a new fabric build and was not made in this
  release.
- A `make signoff` from a clean checkout of the release commit f9d54bd was
  not run (see Release 1.1).

These limits and weaknesses are known:

- The tile's power run bounds a placed tile's port activity in the fabric's
  virus in total (about 460 against 367 toggles a cycle), not at every port
  group: the virus toggles a tile's input header bits (47:40) 0.749 times a
  cycle against 0.499 in the tile's run (`make port-toggles`). In power the
  bound holds: with the tiles flat, each placed tile draws 8.61 to 8.73 mW
  in the fabric's virus against its own run's 10.24 mW (fabric-power-1).
  With period-2 stimulus the buffer entries' payload flops keep their value
  in both power runs. The sustained workload, whose payloads are random,
  draws less than the virus (76.07 against 87.34 mW flat).
- A mutant that flips the RTL's scan_out tie would go unnoticed, since the
  benches, which also run on the netlist, only require scan_out to be known
  after reset ([runs/signoff_tile_1.rst](runs/signoff_tile_1.rst)).
- Some design review cases are covered only in part: the fabric bench checks
  credits only at the fabric's ports (R1), the reference model's self-test
  gives its checker one tree of the failing ring of R2 and not the whole
  ring, the S3 run has no contention, the crossings check is
  structural (S1, R3), ready_pulse covers the local ports only (S5), and the
  fabric floorplan check has no test with an undriven input (R8). The list
  and the reasons are in the design review.
- The fabric's own logic is 22,025 cells at sign-off (23,627 at synthesis),
  just above the planned 22,000 (the sign-off size bar of 33,000 holds).
- Dynamic IR drop and electromigration are not analysed, and glitch power is
  left out, since the power runs' activity comes from simulations without
  cell delays ([doc/ir_drop.rst](doc/ir_drop.rst)).


## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
SymbiYosys with yosys-smtbmc and Yices, Verilator, Icarus Verilog, and rumur
(Debian package) for the Murphi models.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage` and the mutant draw
at both levels, the fabric bench's sustained workload on the RTL, the formal
check of the owed-credit mutant (`make formal-mutants`), the four-state
simulation, the tile flow through placement with its floorplan, scan and
supply check and the scan shift simulation, `signoff run --early` on the
placed tile and the synthesized fabric, and the Murphi models. On a
clean checkout with an empty HOME it passed in 26 minutes at commit
a1b75c1, the first with the Murphi models, at nice 19 beside two
`signoff run --release` runs, in 13 minutes at 782d47f on an otherwise
idle machine, and in 17 minutes at 39fc0be (after release 1.1) on an
otherwise idle machine.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench case files in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (also part of `make check`) |
| `make bench-sustained` | runs the fabric bench's sustained workload on the RTL (also part of `make check`) |
| `make fabric-power` | the fabric's power with the tiles flat, at the virus and at the sustained workload, from simulations of the routed netlists (part of `make signoff`) |
| `make tile-place`, `make fabric-place` | runs a level's flow through placement |
| `make tile-check`, `make fabric-check` | holds a placed level to its floorplan and scan targets |
| `make xcheck`, `make scan-tile`, `make scan-fabric` | four-state simulation and scan shift simulation |
| `make formal-mutants` | formal proof that the owed-credit mutant is equivalent, with its control |
| `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-final`, `make tile-views` | the tile's later stages and its views for the fabric |
| `make fabric-cts`, `make fabric-grt`, `make fabric-route`, `make fabric-eco`, `make fabric-final`, `make fabric-views`, `make fabric-pictures` | the fabric's later stages, its views and its layout picture |
| `make tile-clock-check`, `make slvt-share`, `make flat-timing`, `make ir-tiles`, `make port-toggles` | skew, SLVT share, flat timing, per-tile IR against the specification, and the toggle rates at every placed tile's ports against the tile's own power run |
| `make tile-views-commit` | copies the tile's abstract and Liberty from `make tile-views` into `flow/tile/views` |
| `make signoff` | both levels to GDS, the sign-off command on all four levels (both grades), our own checks at both grades and the hand-off (147 minutes on 15 cores in the run of record, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff`, read back, with `MANIFEST.txt` |
| `make ir-report` | regenerates the tables of `doc/ir_drop.rst` from both sign-off runs |
| `make fabric-pin-report` | pin groups and wire by layer of the routed fabric, for the integration notes |

`build/` holds every generated file and starts empty on a clean checkout.
