# Clock tree of the tile at one corner: insertion delay and skew at the flops

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(TILE_CLOCK_ODB)]
set sdc $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} { set sdc 4_cts.sdc }
load_design $::env(TILE_CLOCK_ODB) $sdc

# Parasitics
# A routed database is read with its extracted SPEF; earlier stages are estimated.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement parasitics, clock wires as M5"
}
set_propagated_clock [all_clocks]

# get_property on a pin crashes (signal 11) until the timing graph exists,
# which reading a SPEF alone does not build.
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set corner $::env(CORNER)

# Clock source of each flop
# The clock pin is traced up through buffers and inverters to a clock gate
# (gated) or to the clk port (free).
proc clock_origin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return open }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "other $master" }
    set net [[$inst getFirstInput] getNet]
  }
  return open
}

proc stats {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0 0 0 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc line {label values} {
  lassign [stats $values] count low mean high spread
  puts [format "tile clock %s: %-22s %5d sinks, latency min %6.1f mean %6.1f max %6.1f ps, spread %5.1f ps" \
    $::corner $label $count $low $mean $high $spread]
}

# Flop clock pins
set late {}
set early {}
set free {}
set gated {}
set by_gate [dict create]
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} continue
  set max_rise [get_property $pin arrival_max_rise]
  set min_rise [get_property $pin arrival_min_rise]
  if {$max_rise eq "" || $min_rise eq ""} { lappend strange [$inst getName]; continue }
  lappend late $max_rise
  lappend early $min_rise
  set origin [clock_origin $iterm]
  if {$origin eq "port"} {
    lappend free $max_rise
  } elseif {[string match other* $origin] || $origin eq "open"} {
    lappend strange "[$inst getName] ($origin)"
  } else {
    lappend gated $max_rise
    dict lappend by_gate $origin $max_rise
  }
}

puts "tile clock $corner: stage $stage, $wires, mode func"
line "all flops, late" $late
line "all flops, early" $early
line "free flops, late" $free
line "gated flops, late" $gated
lassign [stats $late] count low mean high spread
lassign [stats $early] - early_low
puts [format "tile clock %s: skew %.1f ps (late arrivals), %.1f ps (early min to late max), insertion delay %.1f ps mean" \
  $corner $spread [expr {$high - $early_low}] $mean]

# Clock gates against the free flops
set gate_means {}
foreach {gate values} $by_gate {
  lassign [stats $values] - - gate_mean
  lappend gate_means $gate_mean
}
lassign [stats $free] - - free_mean
lassign [stats $gate_means] gates gate_low gate_mean gate_high
puts [format "tile clock %s: %d clock gates, mean of their flops %.1f to %.1f ps, %.1f ps on average, free flops %.1f ps" \
  $corner $gates $gate_low $gate_high $gate_mean $free_mean]
set icg_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend icg_pins [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
line "clock gate CLK pins" $icg_pins

# Distance from the mean
# scan_en reaches the SE pin of every flop, so every flop is on a port path
# and its port budget counts from this mean.
lassign [stats $late] - late_low late_mean late_high
lassign [stats $early] - early_low early_mean early_high
puts [format "tile clock %s: every flop within %.1f ps (late) and %.1f ps (early) of the mean arrival" $corner \
  [expr {max($late_mean - $late_low, $late_high - $late_mean)}] \
  [expr {max($early_mean - $early_low, $early_high - $early_mean)}]]

# Clock slew at the flops
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin ne ""} { lappend slews [get_property $pin slew_max] }
}
lassign [stats $slews] - - slew_mean slew_high
puts [format "tile clock %s: clock pin slew mean %.1f ps, max %.1f ps" $corner $slew_mean $slew_high]

# Tree cells
set buffers 0
set gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master]} { incr gates } else { incr buffers }
}
puts "tile clock $corner: $buffers tree buffers and inverters, $gates clock gates"

if {[llength $strange]} {
  puts "tile clock $corner: [llength $strange] flops without a traced clock: [lrange $strange 0 4]"
  exit 1
}

# Skew limit of the specification (80 ps in a tile), on the late arrivals
set skew_limit [expr {[info exists ::env(TILE_SKEW_LIMIT_PS)] ? $::env(TILE_SKEW_LIMIT_PS) : 80.0}]
lassign [stats $late] - - - - late_spread
if {$late_spread > $skew_limit} {
  puts [format "tile clock %s: FAIL, skew %.1f ps over %.1f ps" $corner $late_spread $skew_limit]
  exit 1
}
puts [format "tile clock %s: PASS, skew %.1f ps within %.1f ps" $corner $late_spread $skew_limit]
