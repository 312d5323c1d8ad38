# twite_fabric, functional mode (ps, fF)

# speed grade of clk: 1176 ps (850 MHz) unless CLK_PERIOD_PS names another
set clk_period 1176
if {[info exists ::CLK_PERIOD_PS]} {
  set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# local ports, clk domain
set local_inputs [get_ports -filter "direction == input" local*]
set local_outputs [get_ports -filter "direction == output" local*]
set_input_delay {*}$clk_outside -max 470 $local_inputs
set_input_delay {*}$clk_outside -min 0 $local_inputs
set_output_delay {*}$clk_outside -max 470 $local_outputs
set_output_delay {*}$clk_outside -min 0 $local_outputs

# link ports, link_clk domain
set row_inputs [get_ports -filter "direction == input" row*]
set row_outputs [get_ports -filter "direction == output" row*]
set_input_delay {*}$link_outside -max 450 $row_inputs
set_input_delay {*}$link_outside -min 0 $row_inputs
set_output_delay {*}$link_outside -max 450 $row_outputs
set_output_delay {*}$link_outside -min 0 $row_outputs

# scan ports: chains 0 to 33 in clk, 34 and 35 in link_clk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend clk_scan_inputs [get_ports scan_in\[$bit\]]
  lappend clk_scan_outputs [get_ports scan_out\[$bit\]]
}
set link_scan_inputs [get_ports {scan_in[34] scan_in[35]}]
set link_scan_outputs [get_ports {scan_out[34] scan_out[35]}]
set clk_scan_delay [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$link_outside -max 400 $link_scan_inputs
set_input_delay {*}$link_outside -min 0 $link_scan_inputs
set_output_delay {*}$link_outside -max 400 $link_scan_outputs
set_output_delay {*}$link_outside -min 0 $link_scan_outputs

# scan_en stays low in the functional mode. Its step between shift and
# capture is timed against the scan clock in the shift mode, so here it is
# only bounded like an asynchronous input. A budget of a fraction of this
# clock would size its tree, which reaches every scan flop and clock gate of
# both clocks and the eight tiles, for a step that never happens at speed.
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# quadrant_id and the resets are bounded like asynchronous inputs
# (set_max_delay -ignore_clock_latency). Their input delays count from the
# clock edge at the port rather than from the tree's mean arrival, because a
# reference pin would add the whole insertion delay to a bound that is meant
# to leave clock latency out.

# quadrant_id is a strap that changes only while the fabric is held in
# reset. The tiles compare it within their arrival stage.
set_input_delay -clock clk -max 0 [get_ports {quadrant_id[*]}]
set_input_delay -clock clk -min 0 [get_ports {quadrant_id[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {quadrant_id[*]}]
set_false_path -hold -from [get_ports {quadrant_id[*]}]

# resets, asynchronous: bounded with the crossings
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock link_clk -max 0 [get_ports link_rst_n]
set_input_delay -clock link_clk -min 0 [get_ports link_rst_n]

# clock-domain crossings
source flow/constraints/fabric_crossings.sdc
