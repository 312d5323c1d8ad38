# Router tile twite_tile on asap7

export PLATFORM = asap7
export DESIGN_NAME = twite_tile
export DESIGN_NICKNAME = tile

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

TILE_MODULES = clock_gate group_table config_unit input_port switch_allocator crossbar output_port twite_tile
export VERILOG_FILES = $(foreach module,$(TILE_MODULES),$(TILE_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(TILE_ROOT)/flow/constraints/tile.sdc

# Speed grade that the layout is built for: the SDC reads the period of clk
# from CLK_PERIOD_PS. The layout of record is built at 1000 ps (1.0 GHz, see
# the specification, Speed grade 1.0 GHz) and signed off at both grades;
# release 1.0's layout was built at 1176 ps (850 MHz), which CLK_PERIOD_PS=1176
# still builds.
export CLK_PERIOD_PS ?= 1000

# Corner and cells
# The slow corner throughout: the platform's default is the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export NUM_CORES ?= 6

# From the clock tree on, tile.mk runs both corners (CORNERS = slow fast):
# setup at SS and hold at SS and FF are repaired together.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/rc.tcl

# Synthesis
# Flat, so that ABC can restructure the arrival and allocation paths across
# input_port, group_table, switch_allocator and output_port. Kept hierarchical,
# the same RTL had 168 ps less register-to-register slack and 4% more area.
# The stock adder map and Yosys's own ABC pass are left out, since both give
# slow logic at this clock on asap7.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# Floorplan
# The outline is computed from the synthesized area before initialize_floorplan.
export TILE_UTILIZATION = 54
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pdn_cleanup.tcl

# Routing layers
# M6 is the top signal and supply layer of the tile, so that M7 stays the
# fabric's.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# A site of padding on each side of every cell keeps room for pin access on
# M2, and the low density addition lets the placer use the corners. With 0.20
# and no padding the cells along the south edge, which holds both the south
# and the local port, packed to 85-90% and detailed routing stalled.
export PLACE_DENSITY_LB_ADDON = 0.05
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/post_place.tcl
export TILE_SCAN_CHAINS = 4

# Clock tree
# Timing repair waits for the SDC to be read against the tree in post_cts.tcl.
# SDC_FILE is unset in that stage, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl

# Hold is repaired to 8 ps beyond the SDC's 10 ps of uncertainty, because
# flat timing of the fabric reads hold inside a block 4 to 6 ps worse than
# the block alone.
export HOLD_SLACK_MARGIN = 8

# Setup and slew margins: the first sign-off of tile-route-5 read setup
# -18.2 ps (rst_n into output registers) and 26 slew pins at 0.328 ns, where
# the flow had met both at global route.
export SLEW_MARGIN = 20
# The 1.0 GHz build aims repair 30 ps beyond zero: tile-route-12, the first
# build at 1.000 ns, read 18.6 ps less setup after detailed routing than at
# global route, and 64 ps more wire on its arrival class (138 ps against 74).
# Its ECO then mends setup by swapping Vt in place (TILE_ECO_VT_SWAP, eco.tcl).
# A build at 1176 ps keeps release 1.0's settings.
ifeq ($(CLK_PERIOD_PS),1000)
export SETUP_SLACK_MARGIN = 30
export TILE_ECO_VT_SWAP ?= 1
# and splits the far loads off the nets that its slew repair leaves over 95%
# of the limit: tile-route-14's ECO left 18 misses on one net, where
# sign-off read 0.351 ns against 0.32 (split_loads.tcl). After routing, the
# drivers of nets over 85% of the limit by its own extraction go to SLVT in
# place: with only that net split (tile-route-15) sign-off read 0.3208 ns on
# another, whose ECO extraction had read 0.284 ns, 13% less; splitting all
# nets over 80% (tile-route-16) routed a scan enable net again to 0.422 ns.
export TILE_ECO_SPLIT_MARGIN ?= 5
export TILE_ECO_DRIVER_MARGIN ?= 15
else
export SETUP_SLACK_MARGIN = 10
export TILE_ECO_VT_SWAP ?= 0
endif
# SCAN_ORDER_BY_ARRIVAL = 1 has the chains step from later clock leaves to
# earlier ones (scan_restitch.tcl), as in the fabric's 1.0 GHz build. The
# tile's layout of record keeps the order by position: with the order by
# arrival its global route (tile-grt-hold-1) had 368 delay cells against
# 484, 111 of them on scan inputs against 222, and the same hold (+8.0 ps at
# FF), and the fabric is built on the tile's committed views.
export SCAN_ORDER_BY_ARRIVAL ?= 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/connect_supply.tcl
