# scan_en as the shift mode times it
#
# The functional SDC, which the flow builds from, bounds scan_en like an
# asynchronous input and takes its hold check off, since scan_en stays low in
# that mode. The shift SDC times its step between shift and capture against
# the 10 ns scan clock, with the clk inputs' budget of 4000 ps and a minimum
# of 0 at the mean arrival of clk. The flow puts that check in place of the
# bound, as ten cycles of clk for setup and the same edge for hold, so that
# its hold repair sees scan_en as sign-off does. This holds only while clk and
# link_clk have the same period, as in the build at 1000 ps, since scan_en
# also reaches the link_clk registers. Sign-off, the views and the hand-off
# read the SDCs alone. Sourced with tile_input_margin.tcl (post_cts.tcl,
# eco.tcl).
set scan_enable [get_ports scan_en]
set clk_period [get_property [get_clocks clk] period]
set link_period [get_property [get_clocks link_clk] period]
if {$clk_period != $link_period} {
  puts "scan_en: clk at $clk_period ps and link_clk at $link_period ps, scan_en keeps the functional bound"
} else {
  set shift_cycles [expr {round(10000.0 / $clk_period)}]
  unset_path_exceptions -setup -hold -from $scan_enable
  set_input_delay {*}[at_mean_arrival clk] -max 4000 $scan_enable
  set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
  # The scan clock's period as cycles of clk, and hold on the launch edge
  set_multicycle_path -setup $shift_cycles -from $scan_enable
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $scan_enable
  puts "scan_en: timed as in shift, $shift_cycles cycles of clk for setup and hold at the launch edge"
}
