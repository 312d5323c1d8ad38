# Hold margin of the flow on every path out of a tile
#
# The fabric times each tile through its Liberty view, whose clock-to-output
# arcs carry none of the OCV derates of the tile's own clock tree and
# output paths. Flat timing reads a path from a tile output into a top
# register about 13 ps earlier than the view does: u_tile7/local_out_flit[18]
# into u_local_stage7's cluster_out_flit_q[18] read +10.4 ps of hold in the
# flow and -2.4 ps flat at global route (fabric-grt-hold-2), where the
# view's arc at FF was 170.3 ps with the SDC's early derate of 0.95. So the
# flow, and only the flow, can give the tiles' arcs an early derate of
# FABRIC_TILE_OUTPUT_DERATE instead (0.87: 12.8 ps off an arc of 179 ps
# before derating), which shortens only the tiles' early arcs, and so only
# the hold of paths that a tile launches. The flow's hold margin
# (HOLD_SLACK_MARGIN) can then be 10 ps, below the 14.8 ps that a scan step
# between two flops of one clock leaf has by itself, so that such steps get
# no delay cell (FABRIC_HOLD_AT_CAUSE in config.mk). Sign-off, the views and the hand-off read the SDC alone.
# Sourced with tile_input_margin.tcl (post_cts.tcl, eco.tcl).
set tile_output_derate [expr {[info exists ::env(FABRIC_TILE_OUTPUT_DERATE)] ? $::env(FABRIC_TILE_OUTPUT_DERATE) : 0}]
if {$tile_output_derate > 0} {
  if {$tile_output_derate >= 0.95} { error "tile output derate: $tile_output_derate is not below the SDC's 0.95" }
  set tiles [get_cells -filter "ref_name == twite_tile" u_tile*]
  if {[llength $tiles] != 8} { error "tile output derate: [llength $tiles] tiles, expected 8" }
  set_timing_derate -early -cell_delay $tile_output_derate $tiles
  puts [format "tile output derate: early derate %.2f on the arcs of the 8 tiles" $tile_output_derate]
}
