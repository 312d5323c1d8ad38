# Project checks outside the sign-off command: four-state simulation and scan shift

CHECKS_WORK ?= build/own_checks
SCAN_TILE_DB ?= $(firstword $(wildcard build/tile/results/asap7/tile/base/6_final.odb) \
  build/tile/results/asap7/tile/base/3_place.odb)
# Chain records: the location stitch after placement (3_), the order by clock
# leaf after the tree (4_); a placed database goes with the first, and a
# database from before the reordering existed with the first too.
SCAN_TILE_CHAINS = $(if $(findstring 3_place,$(SCAN_TILE_DB)),build/tile/reports/asap7/tile/base/3_scan_chains.txt,$(firstword \
  $(wildcard build/tile/reports/asap7/tile/base/4_scan_chains.txt) build/tile/reports/asap7/tile/base/3_scan_chains.txt))
SCAN_FABRIC_DB ?= $(firstword $(wildcard build/fabric/results/asap7/fabric/base/6_final.odb) \
  build/fabric/results/asap7/fabric/base/3_place.odb)
SCAN_FABRIC_CHAINS = $(if $(findstring 3_place,$(SCAN_FABRIC_DB)),build/fabric/reports/asap7/fabric/base/3_scan_chains.txt,$(firstword \
  $(wildcard build/fabric/reports/asap7/fabric/base/4_scan_chains.txt) build/fabric/reports/asap7/fabric/base/3_scan_chains.txt))

.PHONY: xcheck scan-tile scan-fabric

# No control output and no tile input pin may be X or Z after reset
xcheck:
	XCHECK_WORK=$(CHECKS_WORK)/xcheck tests/xcheck/run_xcheck.sh all

scan-tile:
	tests/scan/run_scan.sh -t twite_tile -d $(SCAN_TILE_DB) -w $(CHECKS_WORK)/scan_tile $(SCAN_TILE_CHAINS)

# Tile k holds fabric chains 4k to 4k+3, the top's own report numbers chains 32 to 35
scan-fabric:
	tests/scan/run_scan.sh -t twite_fabric -d $(SCAN_FABRIC_DB) -b $(SCAN_TILE_DB) -w $(CHECKS_WORK)/scan_fabric \
	  $(foreach offset,0 4 8 12 16 20 24 28,$(SCAN_TILE_CHAINS)@$(offset)) $(SCAN_FABRIC_CHAINS)

# Flat timing of the routed fabric: every tile through its own netlist and
# parasitics, each corner and mode in a session of its own, on the SDC as
# read with the tiles as their views (flat_port_sdc.tcl)
FLAT_WORK = $(CHECKS_WORK)/flat_timing
FLAT_TILE = build/tile/results/asap7/tile/base/6_final
FLAT_FABRIC = build/fabric/results/asap7/fabric/base/6_final

.PHONY: flat-timing slvt-share

# Each speed grade by the period of clk that the SDC reads (1176 and 1000 ps)
FLAT_PERIODS ?= 1176 1000

flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; \
	for period in $(FLAT_PERIODS); do \
	  for corner in SS FF; do \
	    for mode in func shift; do \
	      log=$(FLAT_WORK)/$${period}_$${corner}_$$mode.log; \
	      sdc=$(FLAT_WORK)/$${period}_$${corner}_$$mode.sdc; \
	      CLK_PERIOD_PS=$$period FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=flow/constraints/fabric_$$mode.sdc \
	        FLAT_TILE_LIB=$(FABRIC_ABSTRACT)/twite_tile_$$(if [ $$corner = SS ]; then echo WC; else echo BC; fi).lib \
	        FLAT_FABRIC_NETLIST=$(FLAT_FABRIC).v FLAT_FABRIC_SPEF=$(FLAT_FABRIC).spef FLAT_WRITTEN_SDC=$$sdc \
	        sta -no_splash -exit flow/scripts/flat_port_sdc.tcl > $$log.sdc 2>&1 || { tail -5 $$log.sdc; status=1; continue; }; \
	      CLK_PERIOD_PS=$$period FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$$sdc \
	        FLAT_TILE_NETLIST=$(FLAT_TILE).v FLAT_TILE_SPEF=$(FLAT_TILE).spef \
	        FLAT_FABRIC_NETLIST=$(FLAT_FABRIC).v FLAT_FABRIC_SPEF=$(FLAT_FABRIC).spef \
	        sta -no_splash -exit -threads 4 flow/scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	      grep -h "^flat \|^path class" $$log | sed "s/^/$$period ps: /" || { tail -5 $$log; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

# SLVT share of both routed netlists
slvt-share:
	$(PYTHON) tests/vt/slvt_share.py $(FLAT_TILE).v $(FLAT_FABRIC).v

# IR drop of every placed tile at 1.25 times power: the fabric's drop at the
# tile plus the tile's own, from the two sign-off runs' voltage files
.PHONY: ir-tiles
ir-tiles:
	$(PYTHON) tests/ir/ir_per_tile.py --fabric build/signoff/fabric --tile build/signoff/tile
	$(PYTHON) tests/ir/ir_per_tile.py --fabric build/signoff/fabric_1ghz --tile build/signoff/tile_1ghz

# The same figures as the tables of doc/ir_drop.rst, at 850 MHz
# (doc/ir_tables.rst) and at 1.0 GHz (doc/ir_tables_1ghz.rst). IR_COMMIT
# names the commit that the runs were made from (default: HEAD, marked if the
# tree has changes), IR_FABRIC_RUN, IR_TILE_RUN, IR_FABRIC_RUN_1GHZ and
# IR_TILE_RUN_1GHZ their names, and IR_ACCEPT_VERDICT a verdict other than
# PASS to take anyway.
IR_FABRIC ?= build/signoff/fabric
IR_TILE ?= build/signoff/tile
IR_FABRIC_1GHZ ?= build/signoff/fabric_1ghz
IR_TILE_1GHZ ?= build/signoff/tile_1ghz
ir_report_options = $(if $(IR_COMMIT),--commit '$(IR_COMMIT)') $(foreach verdict,$(IR_ACCEPT_VERDICT),--accept-verdict $(verdict))
.PHONY: ir-report
ir-report:
	$(PYTHON) tests/ir/ir_per_tile.py --fabric $(IR_FABRIC) --tile $(IR_TILE) --rst doc/ir_tables.rst \
	  $(ir_report_options) $(if $(IR_FABRIC_RUN),--fabric-run '$(IR_FABRIC_RUN)') $(if $(IR_TILE_RUN),--tile-run '$(IR_TILE_RUN)')
	$(PYTHON) tests/ir/ir_per_tile.py --fabric $(IR_FABRIC_1GHZ) --tile $(IR_TILE_1GHZ) --rst doc/ir_tables_1ghz.rst \
	  $(ir_report_options) $(if $(IR_FABRIC_RUN_1GHZ),--fabric-run '$(IR_FABRIC_RUN_1GHZ)') \
	  $(if $(IR_TILE_RUN_1GHZ),--tile-run '$(IR_TILE_RUN_1GHZ)')

# Toggle rates at every tile port in the fabric's virus against the tile's own
# workload run, from the two sign-off runs' activity files
.PHONY: port-toggles
port-toggles:
	$(PYTHON) tests/power/port_toggles.py --fabric build/signoff/fabric --tile build/signoff/tile
	$(PYTHON) tests/power/port_toggles.py --fabric build/signoff/fabric_1ghz --tile build/signoff/tile_1ghz --period 1.0

# Fabric bench runs beyond the sign-off's list, which is full at 12: the
# sustained workload and the local ports dropped under traffic (cluster_drop),
# on the RTL at the fabric's period
EXTRA_WORK = $(CHECKS_WORK)/bench_extra
EXTRA_TESTS = sustained cluster_drop
FABRIC_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/fabric.json'))['files']))")
FABRIC_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/fabric.json'))['clocks'][0]['period_ns'])")
.PHONY: bench-extra
bench-extra:
	mkdir -p $(EXTRA_WORK)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module fabric_tb -Mdir $(EXTRA_WORK)/obj \
	  tests/xcheck/icg_model.v $(FABRIC_RTL) tb/fabric_tb.sv -o fabric_tb > $(EXTRA_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(EXTRA_WORK)/build.log; exit 1; }
	status=0; \
	for test in $(EXTRA_TESTS); do \
	  log=$(EXTRA_WORK)/$$test.log; \
	  $(EXTRA_WORK)/obj/fabric_tb +test=$$test +period_ns=$(FABRIC_PERIOD_NS) > $$log 2>&1; \
	  grep -E '^(INFO|FIGURE|BENCH)' $$log | sed "s/^/$$test: /"; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then :; else echo "$$test: FAILED"; status=1; fi; \
	done; \
	exit $$status

# Fabric power with the tiles flat, at the power virus and at the sustained
# workload, from simulations of the routed netlists
# at each speed grade; the simulator is built once and shared.
FABRIC_POWER_JOBS ?= 8
.PHONY: fabric-power
fabric-power:
	mkdir -p $(CHECKS_WORK)
	for design in fabric fabric_1ghz; do \
	  log=$(CHECKS_WORK)/fabric_power_$$design.log; \
	  tests/power/run_flat_power.sh -f $(FLAT_FABRIC).v -t $(FLAT_TILE).v -F $(FLAT_FABRIC).spef -T $(FLAT_TILE).spef \
	    -w $(CHECKS_WORK)/fabric_power -j $(FABRIC_POWER_JOBS) -d designs/$$design.json virus sustained > $$log 2>&1; \
	  status=$$?; \
	  sed "s/^/$$design: /" $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
