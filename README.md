# Twite-MCR

Twite-MCR is the multicast spike routing fabric of one quadrant of a neural
inference processor, in ASAP7 at 850 MHz. Eight identical router tiles
(`twite_tile`) sit in a 2x4 mesh inside the fabric top (`twite_fabric`),
which adds a dual-clock link bridge at each end of each row and a register
stage on each cluster's local port. Every router has five ports (north,
south, east, west, local) carrying 48-bit single-flit spike packets over
credit links with a normal and an escape virtual channel, and forks each
packet to the outputs that its group table names.

![Routed fabric, eight tiles with their bridges and local stages (fabric-route-14, make signoff at commit 076d5b8)](runs/fabric_route_14.png)

The routed tile of record (tile-route-22, the same database as
tile-route-18, -19 and -21): [runs/tile_route_18.png](runs/tile_route_18.png).

## Release 1.2

Release 1.2 is the design at commit 4652f9d. It mends the local stage,
which passed flits and escape credits toward a cluster in the two cycles
after the cluster lowered its `ready`, and times `scan_en` against the 10 ns
scan clock in the shift mode, setup and hold, which no mode did before. Both
change the fabric's layout; the tile is unchanged. One layout, built at
1.000 ns, is judged by levels `tile` and `fabric` at 850 MHz and by
`tile_1ghz` and `fabric_1ghz` at 1.0 GHz. All four levels are SIGNOFF PASS
on it, and our own checks pass at both grades. `link_clk` stays at 1.000 ns
and scan shift at 100 MHz.

The record ([runs/make_signoff_076d5b8.rst](runs/make_signoff_076d5b8.rst))
is one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of
076d5b8 (157 minutes, with a mutant draw beside it). It built tile-route-22,
the same `6_final.odb` as tile-route-19 by SHA-1, and fabric-route-14, and
the tile levels passed (signoff-tile-15, signoff-tile_1ghz-8). The fabric
levels failed one check, the listing of crossings, on the reset leaves'
paths into the other bridge half, which exist in shift now that `scan_en` is
free there, and our flat timing read -17.5 ps at 1.0 GHz on a local input
because it counted the port budgets from the mean of every register, the
tiles' included, 32.6 ps later than the fabric's own registers that the
specification and sign-off use. bf55ab2 lists those crossings in shift and
has flat timing take sign-off's reference; nothing a build reads changed.
On the same databases, signoff-fabric-14 and signoff-fabric_1ghz-8 are
SIGNOFF PASS at bf55ab2, and flat timing, the per-tile IR check and the
hand-off passed again. 4652f9d adds those runs' `runs/signoff.csv` and IR
tables with the documents of the new layout, and nothing a build reads.
`signoff run --release` then passed on all four levels at
4652f9d, each level with a folder of its own: release-tile-8 (SIGNOFF PASS, 28 checks), release-tile_1ghz-4 (28), release-fabric-9 (29) and release-fabric_1ghz-5 (29).

Release 1.1 was the design at commit 73208cd (tile-route-21 and
fabric-route-13, [runs/make_signoff_790e5c1.rst](runs/make_signoff_790e5c1.rst);
release runs release-tile-7, release-tile_1ghz-3, release-fabric-8 and
release-fabric_1ghz-4, all SIGNOFF PASS).

The first layout of release 1.1 (tile-route-19 and fabric-route-11, release
commit 14fcf6f, release runs release-tile-6, release-tile_1ghz-2,
release-fabric-7 and release-fabric_1ghz-3, all SIGNOFF PASS) had the same
tile and a fabric whose hold repair put a delay cell on most scan steps
([runs/make_signoff_9e66923.rst](runs/make_signoff_9e66923.rst)); one clean
`make signoff` of 6e1069b built it again byte for byte
([runs/make_signoff_6e1069b.rst](runs/make_signoff_6e1069b.rst)).
`FABRIC_HOLD_AT_CAUSE=0` selects that build's settings, on the current RTL.

The layout before it, from one clean `make signoff` at 05eef88
(tile-route-18 and fabric-route-9, release runs at c222dc6 all PASS;
[runs/make_signoff_05eef88.rst](runs/make_signoff_05eef88.rst)), met every
sign-off level but missed our flat timing at 1.0 ns by 12.8 ps on the reset
from the top's leaves into tile 0. An earlier record of release 1.1, at
commit f9d54bd, judged release 1.0's layout (built at 1176 ps) at both
grades, with the 1.0 GHz levels OPEN
([runs/make_signoff_0a13767.rst](runs/make_signoff_0a13767.rst)).
`CLK_PERIOD_PS=1176` selects release 1.0's build settings, on the current
RTL; release 1.0's own layout builds from its commit.

Release 1.0 was the design at commit 6dc9059, signed off at 850 MHz by one
`make signoff` from a clean checkout (159 minutes, signoff-tile-6 and
signoff-fabric-5, release runs release-tile-2 and release-fabric-2;
[runs/make_signoff_6dc9059.rst](runs/make_signoff_6dc9059.rst)), and again
from 22b15f4 ([runs/make_signoff_22b15f4.rst](runs/make_signoff_22b15f4.rst)).
The RTL was frozen at commit ed85924 until the local stage's mend in
3b841b1.

## Speed grade 1.0 GHz

The constraints take the period of `clk` from `CLK_PERIOD_PS`, and the tile
and the fabric build at 1000 ps unless it is set. The plan, the re-timing of
the release by path class, the tile port split at 1.0 ns and the Vt and
sizing plan are in the specification (Speed grade 1.0 GHz), and every
attempt is recorded in [runs/grade_1ghz_plan.rst](runs/grade_1ghz_plan.rst):

1. tile-route-12: the tile flow at 1.000 ns with the 1.0 GHz port split.
   Every class met at global route; routed, sign-off read setup -32.1 ps on
   the arrival class (routed wire 138 ps against 74 at global route).
2. tile-grt-1ghz-2 and tile-route-14: repair 30 ps beyond zero and setup
   mended by Vt swaps in place in the ECO: setup +7.8 ps and hold +5.5 ps at
   1.0 GHz, with 18 slew misses on one net. Carried to the end in
   tile-route-15 to -17: the ECO splits the far loads off that net and,
   after its routes, gives the drivers of nets near the slew limit their
   SLVT twins in place. tile-route-17 met every timing and electrical item
   at both grades, and the fabric met every class at global route on the
   routed 1.0 GHz tile's views (fabric-grt-1ghz-4).
3. tile-grt-1ghz-3: resistance-aware global routing on attempt 2's clock
   tree, no gain on the arrival class, not routed to the end.

The layout of record is attempt 2's build. At the fabric, the reset from
the top's leaves into the tiles, which the fabric's timing sees only
through the tile's Liberty view, is mended after the clock tree: each
tile's `rst_n` gets a driver of its own, the leaf flops are clocked one
level up the tree, and the flow (not sign-off) charges every path into a
tile 90 ps of setup margin for what the view leaves out (specification,
Reset into the tiles; trials fabric-grt-reset-1 to -5).

### Hold at its cause

The fabric of release 1.1's first layout held 4,068 delay cells, 13% of
its top's cells, most of them on scan steps: 1,606 on steps between flops
of one clock leaf, which have 14.8 ps of hold by themselves against the
flow's 15 ps margin, and 500 on steps from an earlier clock leaf to a later
one, since the chains were ordered by position
([runs/hold_at_cause.rst](runs/hold_at_cause.rst)). The fabric now builds
with `FABRIC_HOLD_AT_CAUSE=1` (the default at 1000 ps): its chains step
from later clock leaves to earlier ones, hold is repaired to 10 ps beyond
the SDC's 10 ps of hold uncertainty, the tiles' early arcs are derated 0.87
in the flow only so that paths out of the tiles keep their margin, and the
flow keeps the SDC's hold uncertainty at the tiles' clock pins. In
fabric-route-13 the top held 2,137 delay cells, 119 of them on scan
inputs (2,101 before), and flat setup at 1.0 ns rose from +2.3 to +9.8 ps.
In fabric-route-14, the layout of record, the top holds 2,176, and flat
hold at FF is +4.6 ps at worst (a local input), beyond the 10 ps of
uncertainty. The tile's chains are still ordered by position (see Open).

## Targets and results

Figures of the layout of record come from the make signoff of the record,
at 076d5b8 (signoff-tile-15, signoff-tile_1ghz-8 and the layout's own
checks), and from the fabric runs on the same databases at bf55ab2
(signoff-fabric-14, signoff-fabric_1ghz-8, flat timing and the per-tile IR),
unless the Run column says otherwise. The tile's figures are those of the earlier records
too, since the tile's database is the same. Both columns judge the same
layout; limits that differ by grade are given for both.

| Target (specification) | Limit | 850 MHz | 1.0 GHz | Run |
|---|---|---|---|---|
| Router throughput | 204 Gb/s; 240 Gb/s | 204.00 Gb/s | 240.0 Gb/s (204 on the bench's 0.85 GHz scale, over 0.85 x 1.0 ns) | tile_tb test=workload in the tile runs |
| Hop latency without contention | at most 5 cycles | 2 cycles | 2 cycles | tile_tb test=latency |
| Cluster stream through the local stage | 1.0 flit per cycle | 1.000 | 1.000 | fabric_tb test=stream |
| Power virus | every connected output busy every cycle, every payload bit toggled | 0 idle output-cycles of 64,000; every payload bit inverted at all 12 exits | the same while link_clk is not slower than clk; otherwise flows through a row port run at the link rate | fabric_tb test=virus |
| Tile outline | at most 6,912 um2 | 83.106 x 83.160 um, 6,911.1 um2 | same layout | tile-route-22 |
| Fabric outline | at most 90,000 um2 | 450 x 200 um, 90,000 um2, bumps centred | same layout | fabric-route-14 |
| Tile cells | 52,000 ceiling (26,000 planned) | 23,286 logic cells, 3,966 flops | same layout | signoff-tile-15 |
| Tile routing, DRC, LVS | clean | 0 router violations after 7 passes and the ECO stage; no DRC marker outside the stock classes; LVS clean | the same | tile-route-22, tile runs |
| Tile setup at SS, hold at FF | not negative | +79.9 ps, +5.3 ps | +10.2 ps, +5.3 ps | tile runs |
| Tile slew, capacitance | within the Liberty limits | met | met | tile runs |
| Tile clock skew, clock pin slew | 80 ps, 60 ps at TT | 29.1 ps (sign-off), 35.1 ps at SS and 27.0 ps at FF (own script); slew at most 27.0 ps | the same | tile runs, tile-clock-check |
| SLVT share | at most 35% | tile 1.0% (269 of 26,212 cells), fabric top 11.7% (3,424 of 29,340) | same layout | slvt-share |
| Tile power at the workload, SS | none | 10.29 mW | 12.03 mW | tile runs |
| Tile static IR drop at virus power | 0.64% (0.8% at 1.25 times) | 0.413% worst rail | 0.484% worst rail | tile runs |
| Fabric routing, DRC, LVS | clean | 0 router violations after 5 passes and the ECO stage; no DRC marker outside the stock classes; LVS clean | the same | fabric-route-14, fabric runs |
| Fabric setup and hold, tiles as Liberty views | not negative | setup +27.9 ps at SS (link_clk), hold +4.6 ps at FF, in func and shift; scan_en in shift: setup +4,877.8 ps, hold +22.9 ps | setup +14.9 ps (clk, a local input); hold +4.6 ps | fabric runs |
| Fabric flat timing (every tile by its netlist and SPEF) | not negative | setup +27.9 ps at SS func, hold +4.6 ps at FF and +27.7 ps at SS, in both modes | setup +15.1 ps at SS func (a local input's port budget); reset into the tiles +39.9 ps; hold as at 850 MHz | flat-timing |
| Tile to tile through the channel, flat (port split) | not negative | +320.0 ps | +144.0 ps | flat-timing |
| Fabric clock skew, flat | 100 ps | clk 84.9 ps at SS, 58.8 ps at FF; link_clk 63.0 ps and 43.6 ps | the same | flat-timing |
| Fabric power at the virus, SS | none | 100.69 mW (each tile at its run's 10.29 mW); flat 88.09 mW, sustained workload 76.65 mW | 117.26 mW (12.03 mW a tile); flat 102.38 mW, sustained 88.94 mW | fabric runs, fabric-power |
| Fabric static IR drop of the top | 1.76% at virus power | 1.146% worst rail | 1.339% worst rail (VDD at u_tile4) | fabric runs |
| Static IR drop at 1.25 times virus power, each placed tile | 3% a rail | VDD 1.930% (u_tile4), VSS 1.764% (u_tile7); the top's own cells at most 1.065% | VDD 2.256% (u_tile4), VSS 2.063% (u_tile7); top's own cells at most 1.246% | ir-tiles ([doc/ir_drop.rst](doc/ir_drop.rst)) |
| Scan shift | every chain shifts | tile 4 chains over 1,248 cycles; fabric 36 chains over 3,017 cycles | scan shift stays at 100 MHz | scan-tile, scan-fabric |

The DRC deck ran on the windows that sign-off draws, and ASAP7 has no LVS
deck, so LVS traced the GDS's metal and vias to the cells' pins without
extracting devices. Run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed:

- Release 1.2 at both grades: the four levels SIGNOFF PASS on the layout of
  record, the own checks of both grades passing, flat timing at 1.0 ns
  included, the hand-off written and read back, and the release runs, as
  above. `runs/signoff.csv` holds the figures of the runs of record at each
  level and grade. `signoff/pending` is empty.
- The local stage loads a register toward a side only while that side's
  direction is up, so from the cycle after a cluster lowers `ready` no flit
  or credit pulse leaves toward it (Twite-MCR interface, Credit links, L2).
  The fabric bench's `cluster_drop` run (`make bench-extra`, in `make
  check`) drops each local port's cluster twice under traffic on both VCs;
  with the stage of release 1.1 it fails (32 flits and 7 escape credit
  pulses after a fall), and it passes on the mended stage.
- `scan_en` is timed in `shift` against the 10 ns scan clock like the other
  `clk` inputs (4.0 ns budget, minimum 0): sign-off reads +4,877.8 ps of
  setup and +22.9 ps of hold over its 9,474 endpoints, the tiles' pins
  included, and flat timing times it into the tiles' own registers. The flow
  repairs its hold as shift sees it (`flow/fabric/scan_enable_hold.tcl`).
  The integration notes give the window in which it may change (Scan).
- Flat timing counts the port budgets from the fabric's own registers, as
  sign-off and the specification do (it took the mean over the tiles'
  registers too, 32.6 ps later at SS).
- Flat timing at 1.0 ns: the reset from the top's leaves into the tiles,
  -12.8 ps on fabric-route-9, reads +39.9 ps at worst; the fabric's flow
  sees every path into a tile with a margin for what the tile's Liberty
  view leaves out (specification, Reset into the tiles).
- The tile's slew misses at 1.0 GHz, by the ECO's load split and driver Vt
  swaps, which move no wire but the split net's and those over its new cell.
- `make signoff` from a clean checkout builds the layout of record and its
  figures (076d5b8, 157 minutes on 15 cores with a mutant draw beside it;
  the fabric's two levels and the checks on them were run again at bf55ab2
  on the same databases, see Release 1.2); the first layout of release 1.1
  was built again byte for byte the same way (6e1069b, 133 minutes).
- Flat hold at FF at its cause in the fabric top: the chains step from later
  clock leaves to earlier ones, and hold is repaired to 10 ps instead of 15
  beyond the SDC's uncertainty, so that a step within one clock leaf (14.8
  ps by itself) needs no delay cell; fabric-route-13 held
  2,137 delay cells (119 on scan inputs) where fabric-route-11 held 4,068
  (2,101), and fabric-route-14 holds 2,176. Flat hold at FF is +4.6 ps at
  worst, beyond the SDC's 10 ps of hold uncertainty, on a local input
  (local5_peer_ready into local stage 5's ready hold count). By class at FF
  on fabric-route-14: local inputs +4.6 ps, link inputs +5.0 ps, the
  bridges' own paths +5.2 ps, the local stages +9.7 ps, the local stage into
  the tiles +12.9 ps, out of the tiles +22.8 ps, tile to tile +37.0 ps; the
  tile's own hold is +5.3 ps (see Open).
- Release 1.0, and `make signoff` with the final stages guarded from a clean
  checkout of 22b15f4 ([runs/make_signoff_22b15f4.rst](runs/make_signoff_22b15f4.rst)).
- Specification, interface, design review (with rows G1 to G3 of the 1.0 GHz
  grade), integration notes (with the M6 band wire's resistance,
  capacitance and Elmore delay) and the IR drop document with both grades, in
  `doc/`. The design review gives every R, S and G case with the test or run
  that covers it and its result.
- RTL of every unit at full size, one module per file, in `rtl/`; the
  local stage's mend (3b841b1) is its only change since commit ed85924.
- Reference model (`model/twite_ref.py`), case generators and self-checking
  benches for both levels, with 100% of lines and branches covered and the
  mutant draws passing at both levels in CI and sign-off. The fabric's
  survivor is proved equivalent ([runs/fabric_mutants.rst](runs/fabric_mutants.rst)).
  The fabric bench gained the `cluster_drop` test; the sign-off's list of
  runs is full at twelve, so `make bench-extra` runs it, with the sustained
  workload.
- The power stimuli: the tile's workload inverts every payload bit of every
  flit on all five inputs and keeps every output busy, and the fabric's virus
  keeps every connected tile output busy in every cycle of its window with
  every payload bit inverted. Both benches fail on an idle output-cycle or a
  bit that keeps its value. The fabric bench's sustained workload runs the
  virus traffic at the rated throughput with random payloads.
- Power and IR drop at both grades on the layout of record, in the table
  above and in [doc/ir_drop.rst](doc/ir_drop.rst).
- Murphi models (`make model`, part of `make check`), four-state simulation
  (`make xcheck`) and scan shift simulation at both levels.
- The tile's LEF and Liberty at SS, TT and FF are committed in
  `flow/tile/views`, and sign-off checks that they equal the ones the flow
  builds (they did in the run of record). The fabric starts from them while
  the tile builds.
- The ECO stage (`make tile-eco`, `make fabric-eco`) changes only the cells it
  names, keeps every other net's wires and guides, and routes incrementally.
  In the run of record the tile's split one net's loads, swapped 13 cells to
  SLVT before its routes and 20 after (9 for setup, 11 slew drivers), and the
  fabric's connected the reset drivers' supply pins, gave 3 drivers near the
  slew limit their SLVT twins and put 10 delay cells in for hold where
  its extraction read -1.4 to +4.3 ps, under its floor of 5 ps.
- Timing exceptions, each counted by endpoints in the specification (Timing
  budgets, Timing exceptions). The 1.0 GHz grade adds none.
- Hand-off views (`make handoff`): GDS, LEF with the M6 bands open, Liberty
  at SS, TT and FF, netlists, SPEF of both levels and the SDC of each mode at
  each grade, each read back by a tool that uses it, with a manifest of
  checksums that names both grades.

Open:

- The tile's chains are still ordered by clock leaf in the order of the
  leaves' positions, so about half of a tile's steps between leaves go from
  an earlier leaf to a later one, and the tile's worst hold, +5.3 ps at FF
  (in tile 1 flat), is such a step. The tile built whole with its chains in
  arrival order (tile-route-hold-1, a trial) held 111 delay cells on scan
  inputs against 224, but its hold rose only to +5.4 ps, setup at 1.0 GHz
  fell from +10.2 to +8.6 ps, and 14 pins went over the slew limit
  (0.3467 ns against 0.32), so it is not the layout of record
  ([runs/hold_at_cause.rst](runs/hold_at_cause.rst)). Taking it needs the
  slew mended, new committed tile views and both levels built and signed
  off again.

These limits and weaknesses are known:

- The tile's power run bounds a placed tile's port activity in the fabric's
  virus in total, not at every port group: the virus toggles a tile's input
  header bits more often than the tile's run (`make port-toggles`). In power
  the bound holds: with the tiles flat, each placed tile draws 8.65 to 8.77
  mW in the fabric's virus against its own run's 10.29 mW (make signoff at
  9e66923). With period-2 stimulus the buffer entries' payload flops keep
  their value in both power runs. The sustained workload, whose payloads
  are random, draws less than the virus (76.31 against 87.62 mW flat).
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
- The fabric's own logic is 22,003 cells at sign-off (23,609 at synthesis),
  just above the planned 22,000 (the sign-off size bar of 33,000 holds).
- The ECO's own extraction read up to 13% less slew than sign-off's on the
  tile's long select nets, so its slew margins (5% for the split, 15% for
  the driver swap, at both levels) rest on that one build's comparison.
- The tile's Liberty view gives one setup time at each input pin, without
  the OCV derates of the tile's paths behind it or the pin's slew, so the
  fabric's sign-off reads paths into a tile up to 80 ps better than flat
  timing did on the reset (+67.1 against -12.8 ps on fabric-route-9). The
  fabric's flow carries a 90 ps margin for it; flat timing is the check
  that binds such paths.
- Flat setup at 1.0 ns is +15.1 ps (sign-off +14.9 ps), on a local input's
  port budget path (local4_in_flit[31] into local stage 4's holding
  register), and three hold delay cells take 331.7 ps of it at SS. The
  repair at the clock tree put them on the input net that the stage's output
  register shares, whose hold at FF reads +47.6 ps once routed (the flow's
  extraction); no stage of
  the flow takes a surplus hold cell out again.
- `cluster_drop` excuses every flit of the two clusters around a drop for
  about 160 cycles, as `ready_pulse` does, so a flit lost outside the
  drop's own window would not be seen there; it allows a flit already
  registered in the cycle of the fall, checks only what leaves toward the
  cluster at the fabric's ports (not the credits toward the tile), and
  drops `ready` for 20 cycles only, with fixed traffic.
- In `shift`, `scan_en` is timed against `clk`, and the `link_clk`
  registers' scan enables against the same edge, so the timing holds only
  if both scan clocks rise together at the pins, as the integration notes
  ask.
- In the build of release 1.1's first layout the flow's setup margin on
  the tiles' clock pins, a pin uncertainty, also replaced the SDC's 10 ps
  of hold uncertainty there with none, so that fabric's repair timed hold
  into the tiles 10 ps short; sign-off and flat timing, which read the SDC
  alone, passed (+8.5 ps flat at FF). The layout of record's build keeps
  the hold uncertainty at those pins (`FABRIC_TILE_PIN_HOLD`), and reads
  +10.2 ps flat there.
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
idle machine, in 17 minutes at 39fc0be on an otherwise idle machine, and
in 59 minutes at 765d027 (the tile flow at 1.0 GHz) at nice 19 beside the
make signoff of the run of record, in 15 minutes at 0baeb3d beside the
fabric's two release runs, and in 34 minutes at 9e66923 at nice 19 beside
the second make signoff of the record, in 17 minutes at 2c4f56b
beside a detailed route of the fabric, in 16 minutes at 05fbc5c beside
a detailed route of the tile, and in 20 minutes at 4652f9d, the first with
`make bench-extra`, at nice 19 beside the fabric's two release runs.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench case files in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (also part of `make check`) |
| `make bench-extra` | runs the fabric bench's sustained workload and its cluster_drop test on the RTL (also part of `make check`) |
| `make fabric-power` | the fabric's power with the tiles flat, at the virus and at the sustained workload, from simulations of the routed netlists (part of `make signoff`) |
| `make tile-place`, `make fabric-place` | runs a level's flow through placement |
| `make tile-check`, `make fabric-check` | holds a placed level to its floorplan and scan targets |
| `make xcheck`, `make scan-tile`, `make scan-fabric` | four-state simulation and scan shift simulation |
| `make formal-mutants` | formal proof that the owed-credit mutant is equivalent, with its control |
| `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-final`, `make tile-views` | the tile's later stages and its views for the fabric |
| `make fabric-cts`, `make fabric-grt`, `make fabric-route`, `make fabric-eco`, `make fabric-final`, `make fabric-views`, `make fabric-pictures` | the fabric's later stages, its views and its layout picture |
| `make tile-clock-check`, `make slvt-share`, `make flat-timing`, `make ir-tiles`, `make port-toggles` | skew, SLVT share, flat timing, per-tile IR against the specification, and the toggle rates at every placed tile's ports against the tile's own power run |
| `make tile-views-commit` | copies the tile's abstract and Liberty from `make tile-views` into `flow/tile/views` |
| `make signoff` | both levels to GDS, the sign-off command on all four levels (both grades), our own checks at both grades and the hand-off (157 minutes on 15 cores from a clean checkout of 076d5b8 with a mutant draw beside it, 129 minutes alone at 790e5c1, outside CI; it needs about 30 GB of memory while both levels route, so two at once do not fit in 47 GB) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff`, read back, with `MANIFEST.txt` |
| `make ir-report` | regenerates the tables of `doc/ir_drop.rst` from both sign-off runs |
| `make fabric-pin-report` | pin groups and wire by layer of the routed fabric, for the integration notes |

`build/` holds every generated file and starts empty on a clean checkout.
