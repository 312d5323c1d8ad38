# twite_fabric, scan shift at 100 MHz (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The resets stay released, or the chains' flops would be cleared while they
# shift. scan_en is left free: it is a clk input below, so its step between
# shift and capture is timed against the scan clock, setup and hold, into
# every scan flop and clock gate of both clocks and the tiles.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports link_rst_n]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Timing views are written with FABRIC_PORT_DRIVERS = 0, because a driving
# cell on a clock port is counted into every arc of the view.
if {![info exists ::env(FABRIC_PORT_DRIVERS)] || $::env(FABRIC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set link_outside [at_mean_arrival link_clk]

# clk domain: local ports, straps, resets and chains 0 to 33, all at 40%
set clk_inputs [get_ports -filter "direction == input" {local* quadrant_id* rst_n scan_en}]
set clk_outputs [get_ports -filter "direction == output" local*]
for {set bit 0} {$bit < 34} {incr bit} {
  lappend clk_inputs [get_ports scan_in\[$bit\]]
  lappend clk_outputs [get_ports scan_out\[$bit\]]
}
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# link_clk domain: link ports, link reset and chains 34 and 35
set link_inputs [get_ports -filter "direction == input" {row* link_rst_n scan_in[34] scan_in[35]}]
set link_outputs [get_ports -filter "direction == output" {row* scan_out[34] scan_out[35]}]
set_input_delay {*}$link_outside -max 4000 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 4000 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# resets and clock-domain crossings
source flow/constraints/fabric_crossings.sdc
