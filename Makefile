# Twite-MCR: build and check targets. `make check` is the CI test command.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

# Speed grades: each level is signed off at 850 MHz (tile, fabric) and at
# 1.0 GHz (tile_1ghz, fabric_1ghz) on the same layout
TILE_LEVELS = tile tile_1ghz
FABRIC_LEVELS = fabric fabric_1ghz

.PHONY: all check cases model model-selftest bench bench-tile bench-fabric bench-1ghz mutants mutants-tile mutants-fabric \
	early early-tile early-fabric check-flow check-mutants

all: check

include flow/tile.mk
include flow/fabric.mk
include tests/checks.mk
include tests/formal/formal.mk

# Self-test of the reference model and its configuration checker
model-selftest:
	$(PYTHON) model/twite_ref.py --selftest

# Case files for the benches, generated from the reference model
cases: model-selftest
	$(PYTHON) model/tile_cases.py
	$(PYTHON) model/fabric_cases.py

# Murphi models of the link, the bridge, the escape rule and the allocation pipeline
model:
	model/run_models.sh build/model

# Benches and mutants through signoff
bench: bench-tile bench-fabric bench-1ghz

bench-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench_tile

bench-fabric:
	$(SIGNOFF) run signoff/fabric.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench_fabric

# The benches at the 1.0 GHz grade's period
bench-1ghz:
	$(SIGNOFF) run signoff/tile_1ghz.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_tile_1ghz
	$(SIGNOFF) run signoff/fabric_1ghz.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_fabric_1ghz

mutants: mutants-tile mutants-fabric

mutants-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_tile

mutants-fabric:
	$(SIGNOFF) run signoff/fabric.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_fabric

# Constraints and taps before routing
early: early-tile early-fabric

early-tile: tile-place
	for level in $(TILE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --early $(TILE_RESULTS)/3_place.odb \
	    --out build/signoff/early_$$level || exit 1; \
	done

early-fabric: fabric-synth
	for level in $(FABRIC_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --early $(FABRIC_RESULTS)/1_2_yosys.v \
	    --out build/signoff/early_$$level || exit 1; \
	done

# The fabric flow takes the tile's database, which exists only once the tile is
# placed, so each flow step runs in a make of its own. The flow and the mutant
# draws run side by side.
check:
	$(MAKE) model-selftest bench bench-extra xcheck formal-mutants
	$(MAKE) -j3 check-flow check-mutants model

check-flow:
	$(MAKE) -j1 tile-check early-tile scan-tile
	$(MAKE) -j1 early-fabric

check-mutants:
	$(MAKE) -j1 mutants-tile
	$(MAKE) -j1 mutants-fabric

# Full sign-off: both levels from the RTL to GDS, the sign-off command on
# each level at both speed grades, then the project's own checks. Hours long,
# so it stays outside CI; a failing step does not stop the others, and the
# target fails if any did. The two levels run side by side: the tile on 7
# threads, the fabric on 8 from the committed tile views. Only the
# fabric's final stage waits for the tile's GDS. The detailed router runs to
# its own end (at most 64 passes), as in the runs of record. Then the tile's
# sign-off runs (6 jobs, one grade after the other) beside the fabric's final
# stage (8 threads), and the fabric's two (6 jobs each, side by side) after
# them, since each levels check reads the tile's run of its grade (its verdict
# and its power); the checks on the layouts (flat timing on 4 threads, scan
# shift) run beside them. The checks that read the sign-off runs' voltage and
# activity files, and the hand-off, come last.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from these runs, for the run
# that makes a new layout of record.
SIGNOFF_OUT = build/signoff
SIGNOFF_TILE_CORES ?= 7
SIGNOFF_FABRIC_CORES ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_FABRIC_JOBS ?= 6
.PHONY: signoff signoff-tile signoff-fabric own-checks handoff signoff-levels signoff-tile-step layout-checks signoff-checks

signoff-tile: tile-views
	for level in $(TILE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done

signoff-fabric: fabric-final
	for level in $(FABRIC_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done

fabric-final: tile-final

# Checks on the routed databases, and the checks on both sign-off runs
LAYOUT_CHECKS = fabric-power flat-timing xcheck scan-tile scan-fabric tile-clock-check slvt-share
SIGNOFF_CHECKS = ir-tiles port-toggles

own-checks:
	status=0; \
	for target in $(LAYOUT_CHECKS) $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# Steps of make signoff: the tile's sign-off beside the fabric's final stage,
# then the fabric's, whatever the tile's verdict (the fabric's levels check
# fails on a failed tile run); the tile's failure is kept in a file until then.
signoff-tile-step: tile-views
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/tile.failed
	for level in $(TILE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$level \
	    || echo $$level >> $(SIGNOFF_OUT)/tile.failed; \
	done

# The fabric's two grades run side by side, each on half the jobs
signoff-levels: signoff-tile-step fabric-final
	status=0; \
	pids=; \
	for level in $(FABRIC_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_FABRIC_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(FABRIC_LEVELS); do tail -n 1 $(SIGNOFF_OUT)/$$level.log; done; \
	if [ -e $(SIGNOFF_OUT)/tile.failed ]; then echo "make signoff: the tile's sign-off failed: $$(cat $(SIGNOFF_OUT)/tile.failed)"; status=1; fi; \
	exit $$status

# The layout checks are independent of each other and run three at a time
LAYOUT_CHECK_JOBS ?= 3
layout-checks: tile-final fabric-final
	$(MAKE) -k -j$(LAYOUT_CHECK_JOBS) $(LAYOUT_CHECKS)

signoff-checks:
	status=0; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

signoff:
	status=0; start=$$(date +%s); \
	$(MAKE) -k -j3 signoff-levels layout-checks TILE_CORES=$(SIGNOFF_TILE_CORES) \
	  FABRIC_THREADS=$(SIGNOFF_FABRIC_CORES) TILE_DRT_PASSES=64 FABRIC_DRT_PASSES=64 || status=1; \
	$(MAKE) signoff-checks || status=1; \
	if [ -e $(TILE_RESULTS)/6_final.odb ] && [ -e $(FABRIC_RESULTS)/6_final.odb ]; then \
	  $(MAKE) handoff || status=1; \
	else \
	  echo "make signoff: no hand-off, a level has no final layout"; status=1; \
	fi; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

# Hand-off views for chip integration, from the databases of record of both
# levels: the views targets' GDS, LEF, netlist and Liberty at SS, TT and FF,
# the sign-off runs' SPEF of each corner and the SDC of each mode. Every view
# is read back once by a tool that uses it, and MANIFEST.txt records the
# results. HANDOFF_TILE_VIEWS and HANDOFF_FABRIC_VIEWS name the views folders,
# HANDOFF_LOG the stem of the flow's session logs.
HANDOFF ?= build/handoff
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_FABRIC_VIEWS ?= $(FABRIC_VIEWS)
HANDOFF_TILE_SPEF ?= $(SIGNOFF_OUT)/tile/parasitics
HANDOFF_FABRIC_SPEF ?= $(SIGNOFF_OUT)/fabric/parasitics
HANDOFF_LOG ?= handoff
HANDOFF_THREADS ?= 2
HANDOFF_READBACK = $(HANDOFF)/readback
PYTHON_EXE ?= python3

# name=source of each copied view, for a level, its views and its parasitics
handoff_copies = $(1)/twite_$(1).gds=$(2)/twite_$(1).gds $(1)/twite_$(1).lef=$(2)/twite_$(1).lef \
  $(1)/twite_$(1).v=$(2)/twite_$(1).v \
  $(foreach speed,SS TT FF,$(1)/twite_$(1)_$(speed).lib=$(2)/twite_$(1)_$(speed).lib \
    $(1)/twite_$(1)_$(speed).spef=$(3)/$(speed).spef)
HANDOFF_COPIES = $(call handoff_copies,tile,$(HANDOFF_TILE_VIEWS),$(HANDOFF_TILE_SPEF)) \
  $(call handoff_copies,fabric,$(HANDOFF_FABRIC_VIEWS),$(HANDOFF_FABRIC_SPEF))
# Constraints of each mode at each speed grade, 850 MHz and 1.0 GHz (_1ghz);
# the shift mode is the same at both
HANDOFF_SDC = tile/twite_tile_func.sdc=flow/constraints/tile.sdc tile/twite_tile_shift.sdc=flow/constraints/tile.sdc \
  fabric/twite_fabric_func.sdc=flow/constraints/fabric_func.sdc \
  fabric/twite_fabric_shift.sdc=flow/constraints/fabric_shift.sdc \
  tile/twite_tile_func_1ghz.sdc=flow/constraints/tile.sdc tile/twite_tile_shift_1ghz.sdc=flow/constraints/tile.sdc \
  fabric/twite_fabric_func_1ghz.sdc=flow/constraints/fabric_func.sdc \
  fabric/twite_fabric_shift_1ghz.sdc=flow/constraints/fabric_shift.sdc
HANDOFF_GRADES = :1176 _1ghz:1000
HANDOFF_SDC_SCRIPT = flow/scripts/write_handoff_sdc.tcl

handoff: tile-views fabric-views
	$(if $(HANDOFF),,$(error HANDOFF is empty))
	rm -rf $(HANDOFF)/tile $(HANDOFF)/fabric $(HANDOFF_READBACK) $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)/tile $(HANDOFF)/fabric $(HANDOFF_READBACK)
	for entry in $(HANDOFF_COPIES); do \
	  cp $${entry#*=} $(HANDOFF)/$${entry%%=*} || exit 1; \
	done

# constraints of each mode at each grade
	for grade in $(HANDOFF_GRADES); do \
	  suffix=$${grade%:*}; period=$${grade#*:}; \
	  for mode in func shift; do \
	    $(TILE_LATE_FLOW) run RUN_SCRIPT=$(abspath $(HANDOFF_SDC_SCRIPT)) RUN_LOG_NAME_STEM=$(HANDOFF_LOG)_sdc_$$mode$$suffix \
	      HANDOFF_SDC_SOURCE=flow/constraints/tile.sdc HANDOFF_SDC_MODE=$$mode CLK_PERIOD_PS=$$period \
	      HANDOFF_SDC=$(abspath $(HANDOFF))/tile/twite_tile_$$mode$$suffix.sdc || exit 1; \
	    $(FABRIC_LATE) run RUN_SCRIPT=$(abspath $(HANDOFF_SDC_SCRIPT)) RUN_LOG_NAME_STEM=$(HANDOFF_LOG)_sdc_$$mode$$suffix \
	      HANDOFF_SDC_SOURCE=flow/constraints/fabric_$$mode.sdc HANDOFF_SDC_MODE=$$mode CLK_PERIOD_PS=$$period \
	      HANDOFF_SDC=$(abspath $(HANDOFF))/fabric/twite_fabric_$$mode$$suffix.sdc || exit 1; \
	  done; \
	done

# read-back: GDS in KLayout, LEF in OpenROAD, the rest in OpenSTA
	$(PYTHON_EXE) flow/scripts/read_back_gds.py $(HANDOFF) tile > $(HANDOFF_READBACK)/gds_tile.log 2>&1 \
	  || { cat $(HANDOFF_READBACK)/gds_tile.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/read_back_gds.py $(HANDOFF) fabric tile > $(HANDOFF_READBACK)/gds_fabric.log 2>&1 \
	  || { cat $(HANDOFF_READBACK)/gds_fabric.log; exit 1; }
	for level in tile:2 fabric:4; do \
	  READ_BACK_DIR=$(HANDOFF) READ_BACK_LEVEL=$${level%:*} READ_BACK_BANDS=$${level#*:} \
	    READ_BACK_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/read_back_lef.tcl \
	    > $(HANDOFF_READBACK)/lef_$${level%:*}.log 2>&1 || { tail -5 $(HANDOFF_READBACK)/lef_$${level%:*}.log; exit 1; }; \
	done
	for level in tile fabric; do \
	  for grade in $(HANDOFF_GRADES); do \
	    suffix=$${grade%:*}; \
	    for session in SS:func TT:func FF:func SS:shift; do \
	      log=$(HANDOFF_READBACK)/timing_$${level}_$${session%:*}_$${session#*:}$$suffix.log; \
	      macros=; [ $$level = fabric ] && macros=tile; \
	      READ_BACK_DIR=$(HANDOFF) READ_BACK_LEVEL=$$level READ_BACK_MACROS=$$macros \
	        READ_BACK_CORNER=$${session%:*} READ_BACK_MODE=$${session#*:} READ_BACK_GRADE=$$suffix \
	        sta -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/read_back_timing.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    done; \
	  done; \
	done
	grep -h "^readback:" $(HANDOFF_READBACK)/*.log

# manifest
	$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF) $(addprefix --copied ,$(HANDOFF_COPIES)) \
	  $(addprefix --written ,$(HANDOFF_SDC)) \
	  --writer $(HANDOFF_SDC_SCRIPT) \
	  --database tile=$(TILE_RESULTS)/6_final.odb --database fabric=$(FABRIC_RESULTS)/6_final.odb \
	  --signoff tile=$(SIGNOFF_OUT)/tile --signoff fabric=$(SIGNOFF_OUT)/fabric \
	  --signoff tile_1ghz=$(SIGNOFF_OUT)/tile_1ghz --signoff fabric_1ghz=$(SIGNOFF_OUT)/fabric_1ghz \
	  --grade "850 MHz=1.176:tile,fabric" --grade "1.0 GHz=1.0:tile_1ghz,fabric_1ghz" \
	  --reference $(TILE_RESULTS)/6_final.v --reference $(FABRIC_RESULTS)/6_final.v \
	  --reference $(TILE_RESULTS)/6_final.gds --reference $(FABRIC_RESULTS)/6_final.gds \
	  --built-with tile/twite_tile.lef=$(FABRIC_ABSTRACT)/twite_tile.lef \
	  --built-with tile/twite_tile_SS.lib=$(FABRIC_ABSTRACT)/twite_tile_WC.lib \
	  --built-with tile/twite_tile_TT.lib=$(FABRIC_ABSTRACT)/twite_tile_TC.lib \
	  --built-with tile/twite_tile_FF.lib=$(FABRIC_ABSTRACT)/twite_tile_BC.lib
