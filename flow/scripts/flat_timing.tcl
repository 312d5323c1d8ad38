# Flat timing of the routed fabric in sta, one corner and one mode a session
#
# Every tile is timed through its own routed netlist and parasitics, so that
# paths across the tile edges and the skew between top and tile registers are
# seen as they are. The run fails on a setup or hold miss, on a clock skew over
# the specification's 100 ps, or on an input that it cannot read.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT_PS)] ? $::env(FLAT_SKEW_LIMIT_PS) : 100.0}]
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set fabric_netlist $::env(FLAT_FABRIC_NETLIST)
set fabric_spef $::env(FLAT_FABRIC_SPEF)
set sdc $::env(FLAT_SDC)

foreach file [list $tile_netlist $tile_spef $fabric_netlist $fabric_spef $sdc] {
  if {![file readable $file]} { error "flat timing: $file is missing" }
}

# Cell libraries of the corner
set lib_corner [dict get {SS SS FF FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's releases of each group (the FF corner also ships a later
# SIMPLE_RVT, which the flow does not use)
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libs {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release]
  }
}
if {[llength $libs] != 15} { error "flat timing: expected 15 Liberty files at $corner, found [llength $libs]" }
foreach lib $libs { read_liberty $lib }

# Netlists and parasitics
read_verilog $tile_netlist
read_verilog $fabric_netlist
link_design twite_fabric
set tiles [get_cells -filter "ref_name == twite_tile" u_tile*]
if {[llength $tiles] != 8} { error "flat timing: expected 8 tiles, found [llength $tiles]" }
read_spef $fabric_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Constraints against the built trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# FLAT_SDC is the SDC as written with the tiles as their views (flat_port_sdc.tcl)
read_sdc $sdc
set_propagated_clock [all_clocks]

puts [format "flat timing: corner %s, mode %s, clk period %.0f ps, %d libraries, %d tiles" $corner $mode \
  [get_property [get_clocks clk] period] [llength $libs] [llength $tiles]]
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap input_pins}
report_checks -path_delay min -digits 1 -fields {slew cap input_pins}
report_check_types -max_slew -max_capacitance -violators

# The slack commands return seconds; sta::time_sta_ui gives the libraries'
# unit (ps), in which arrivals are read below.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "flat timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]

# Clock arrivals at every register, tiles included
# A register whose clock gate is held shut by a constant in this mode (for
# example behind a tile input that the fabric ties off) gets no clock edge:
# its arrival is infinite. Such registers are counted and named, and left
# out of the spread, since they are never clocked in the mode.
proc clock_spread {clock_name} {
  set late {}
  set early {}
  set unclocked {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference]} continue
    set max_rise [get_property $pin arrival_max_rise]
    set min_rise [get_property $pin arrival_min_rise]
    if {$max_rise eq "" || abs($max_rise) > 1e6 || abs($min_rise) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend late $max_rise
    lappend early $min_rise
  }
  if {![llength $late]} { error "flat timing: no register clock pin of $clock_name has an arrival" }
  if {[llength $unclocked]} {
    puts [format "flat clock %s: %d register clock pins get no edge in this mode, e.g. %s" \
      $clock_name [llength $unclocked] [join [lrange $unclocked 0 2] {, }]]
  }
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  return [list [llength $late] [tcl::mathfunc::min {*}$late] [expr {$sum / [llength $late]}] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

set failed {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [clock_spread $name] count low mean high early_low
  set skew [expr {$high - $low}]
  puts [format "flat clock %s: %d registers, late arrival %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, early min %.1f ps" \
    $name $count $low $mean $high $skew $early_low]
  if {$skew > $skew_limit} { lappend failed [format "%s skew %.1f ps over %.1f ps" $name $skew $skew_limit] }
}

# Worst path of each class across the hierarchy (setup at SS, hold at FF). This
# comes after the clock arrivals: once find_timing_paths had run with -from,
# -to and -through, the registers behind a clock gate held shut read a clock
# arrival of 0 instead of none, and the spread at SS took in 2,304 of them
# (626.6 ps of skew on the layouts at commit 0a13767).
# At the fast corner the same classes give their worst hold paths.
if {$mode eq "func"} {
  set ::env(PATH_CLASS_LEVEL) flat
  set ::env(PATH_CLASS_DELAY) [dict get {SS max FF min} $corner]
  source [file join [file dirname [info script]] path_classes.tcl]
}

if {$setup < 0} { lappend failed [format "setup WNS %.1f ps" $setup] }
if {$hold < 0} { lappend failed [format "hold WNS %.1f ps" $hold] }
if {[llength $failed]} {
  puts "flat timing $corner $mode: FAIL ([join $failed {, }])"
  exit 1
}
puts "flat timing $corner $mode: PASS"
