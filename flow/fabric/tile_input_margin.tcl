# Setup margin of the flow on every path into a tile
#
# The fabric times each tile through its Liberty view, whose setup time at an
# input pin is one figure: it carries neither the OCV derates of the tile's
# own paths behind the pin nor the pin's slew. Flat timing of the layout of
# record of make signoff at 05eef88 read the reset into tile 0 at -12.8 ps,
# where the fabric's timing through the view read +67.1 ps
# (signoff-fabric_1ghz-3): 80 ps apart, and 84 ps at global route. So the
# flow, and only the flow, charges the tiles' clock pins FABRIC_TILE_INPUT_MARGIN
# ps of setup uncertainty over the SDC's 35 ps, and its repair then works on
# such a path as flat timing sees it. Sign-off, the views and the hand-off
# read the SDC alone. Sourced where the flow's own scripts read the SDC for
# repair (post_cts.tcl, eco.tcl); the stages between them read the SDC that
# the clock tree stage wrote, which carries it.
set tile_input_margin [expr {[info exists ::env(FABRIC_TILE_INPUT_MARGIN)] ? $::env(FABRIC_TILE_INPUT_MARGIN) : 0}]
if {$tile_input_margin > 0} {
  set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == twite_tile" u_tile*] -filter "name == clk"]
  if {[llength $tile_clock_pins] != 8} { error "tile input margin: [llength $tile_clock_pins] tile clock pins, expected 8" }
  set_clock_uncertainty -setup [expr {35.0 + $tile_input_margin}] $tile_clock_pins
  # A pin's uncertainty replaces the clock's for setup and hold alike: with
  # -setup alone, the flow times hold into the tiles with none (a path into
  # u_tile2/local_in_flit[11] read no uncertainty at global route, where the
  # SDC gives 10 ps). The layout of record was built so; sign-off reads the
  # SDC alone. FABRIC_TILE_PIN_HOLD sets the SDC's 10 ps there again.
  set pin_hold [expr {[info exists ::env(FABRIC_TILE_PIN_HOLD)] && $::env(FABRIC_TILE_PIN_HOLD)}]
  if {$pin_hold} { set_clock_uncertainty -hold 10.0 $tile_clock_pins }
  puts [format "tile input margin: %.0f ps of setup uncertainty%s at the 8 tile clock pins" \
    [expr {35.0 + $tile_input_margin}] [expr {$pin_hold ? " and 10 ps of hold uncertainty" : ""}]]
}
