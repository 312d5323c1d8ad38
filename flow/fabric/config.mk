# twite_fabric through OpenROAD-flow-scripts, from the repository root

export DESIGN_NAME = twite_fabric
export DESIGN_NICKNAME = fabric
export PLATFORM = asap7

# synthesis: the fabric's own units, the tile as a hardened macro
FABRIC_TILE_RTL = rtl/twite_tile.sv rtl/input_port.sv rtl/group_table.sv rtl/switch_allocator.sv \
  rtl/crossbar.sv rtl/output_port.sv rtl/config_unit.sv
FABRIC_VERILOG ?= $(filter-out $(FABRIC_TILE_RTL),$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(FABRIC_VERILOG)
export SDC_FILE = flow/constraints/fabric_func.sdc
export FABRIC_SDC_FILE = $(SDC_FILE)

# Speed grade that the layout is built for: the SDC reads the period of clk
# from CLK_PERIOD_PS. The layout of record is built at 1000 ps (1.0 GHz, see
# the specification, Speed grade 1.0 GHz) and signed off at both grades;
# release 1.0's layout was built at 1176 ps (850 MHz), and CLK_PERIOD_PS=1176
# selects that build's settings.
export CLK_PERIOD_PS ?= 1000

# For the 1.0 GHz build: hold repair on the short branch (repair.tcl,
# fabric-grt-1ghz-2); each tile's reset pin on a driver of its own, from a
# leaf flop clocked one level up the tree (post_cts.tcl); and the flow's
# setup margin in ps on every path into a tile (tile_input_margin.tcl); and
# in the ECO, SLVT drivers on nets within that percentage of the slew limit
# (eco.tcl). A build at 1176 ps keeps release 1.0's repair and reset.
ifeq ($(CLK_PERIOD_PS),1000)
export FABRIC_HOLD_BRANCHES ?= 1
export FABRIC_TILE_RESET_DRIVERS ?= 1
export FABRIC_TILE_INPUT_MARGIN ?= 90
export FABRIC_ECO_DRIVER_MARGIN ?= 15
else
export FABRIC_HOLD_BRANCHES ?= 0
export FABRIC_TILE_RESET_DRIVERS ?= 0
export FABRIC_TILE_INPUT_MARGIN ?= 0
export FABRIC_ECO_DRIVER_MARGIN ?= 0
endif
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# No adder map, as in the tile: with the platform's half adders (HAxp5, two
# outputs) in the netlist, hold repair at global route stopped on one of
# their outputs (ODB-1200, InsertBufferBeforeLoads, fabric-route-2).
export ADDER_MAP_FILE =

FABRIC_TILE_ABSTRACT ?= build/fabric/tile_abstract
export ADDITIONAL_LEFS = $(FABRIC_TILE_ABSTRACT)/twite_tile.lef
export ADDITIONAL_LIBS = $(FABRIC_TILE_ABSTRACT)/twite_tile_$(CORNER).lib
export LAYER_PARASITICS_FILE = flow/fabric/rc.tcl

# From the clock tree on, fabric.mk runs both corners (CORNERS = slow fast):
# setup at SS and hold at SS and FF are repaired together.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FABRIC_TILE_ABSTRACT)/twite_tile_WC.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FABRIC_TILE_ABSTRACT)/twite_tile_BC.lib

# floorplan
export PRE_FLOORPLAN_TCL = flow/fabric/outline.tcl
export FOOTPRINT_TCL = flow/fabric/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/fabric/pdn.tcl
export POST_PDN_TCL = flow/fabric/bumps.tcl

# scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = flow/fabric/scan_flops.tcl
export POST_GLOBAL_PLACE_TCL = flow/fabric/scan_stitch.tcl

# placement
# The top's cells fill a sixth of the free core. At a density of 0.60 they
# packed into clusters along the channels, and the first pass of detailed
# routing left 12,272 violations, nearly all on M2 and M3 (fabric-route-1).
# A lower density and a site of padding on each side of every cell leave room
# for pin access, as in the tile.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# clock_tree.tcl builds the trunks and hands the builder only the taps of the
# top's own registers. Timing repair waits for the SDC to be read against the
# tree in post_cts.tcl.
export PRE_CTS_TCL = flow/fabric/clock_tree.tcl
export POST_CTS_TCL = flow/fabric/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FABRIC_TILE_LIB_SLOW = $(FABRIC_TILE_ABSTRACT)/twite_tile_WC.lib
# Margins beyond the SDC: in fabric-route-3 sign-off read hold 9.5 ps below
# what the flow had repaired to (scan inputs of clk_rst_n_root_q at FF), flat
# timing read setup 3.3 ps short on tile 0's local outputs where the tile's
# Liberty view left +6.6 ps, and three input-port wires reached 0.352 ns of
# slew at SS once routed.
export HOLD_SLACK_MARGIN = 15

# Hold at its cause (FABRIC_HOLD_AT_CAUSE = 1, the default at
# CLK_PERIOD_PS = 1000; run record "Fabric hold at its cause"). At 15 ps of
# margin, 1,606 scan steps between flops of one clock leaf, which have
# 14.8 ps by themselves, took a delay cell each in fabric-route-11, and steps
# from an early leaf to a late one 500 more. This build has the chains step
# from later clock leaves to earlier ones (scan_restitch.tcl), repairs hold
# to 10 ps, derates the tiles' early arcs in the flow so that paths out of
# the tiles keep their margin (tile_output_margin.tcl), and keeps the SDC's
# hold uncertainty at the tiles' clock pins (tile_input_margin.tcl). At
# global route (fabric-grt-hold-3) it held 2,127 delay cells against 4,066.
# FABRIC_HOLD_AT_CAUSE = 0 builds fabric-route-11, release 1.1's first
# layout; release 1.0's layout (CLK_PERIOD_PS = 1176) is built without it.
ifeq ($(CLK_PERIOD_PS),1000)
export FABRIC_HOLD_AT_CAUSE ?= 1
else
export FABRIC_HOLD_AT_CAUSE ?= 0
endif
ifeq ($(FABRIC_HOLD_AT_CAUSE),1)
override HOLD_SLACK_MARGIN = 10
export FABRIC_TILE_OUTPUT_DERATE ?= 0.87
export SCAN_ORDER_BY_ARRIVAL ?= 1
export FABRIC_TILE_PIN_HOLD ?= 1
else
export FABRIC_TILE_OUTPUT_DERATE ?= 0
export SCAN_ORDER_BY_ARRIVAL ?= 0
export FABRIC_TILE_PIN_HOLD ?= 0
endif
export SETUP_SLACK_MARGIN = 8
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing
# M8 and M9 carry only the grid, and the M6 bands stay free for the quadrant
# buses (obstructions from the floorplan).
export PRE_GLOBAL_ROUTE_TCL = flow/fabric/pre_grt.tcl
export MIN_CLK_ROUTING_LAYER = M4

# final: the routed tile's GDS is merged once it exists, and until then the
# GDS holds the tile as its abstract only
export PRE_FINAL_REPORT_TCL = flow/fabric/final_rc.tcl
FABRIC_TILE_GDS ?= $(wildcard build/tile/results/asap7/tile/base/6_final.gds)
ifneq ($(FABRIC_TILE_GDS),)
export ADDITIONAL_GDS = $(FABRIC_TILE_GDS)
else
export GDS_ALLOW_EMPTY = twite_tile
endif
