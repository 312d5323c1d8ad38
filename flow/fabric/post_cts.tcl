# Tree balance against the tiles, port budgets from the built tree, then
# timing repair

source flow/scripts/fabric_geometry.tcl
source flow/scripts/fabric_clock.tcl

# The SDC is read again once the tree exists, so that at_mean_arrival sets
# every port delay against the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The tiles' flops see the clock at their pin plus the tile's own insertion,
# which the slow view gives as a min and a max; their branch counts at the
# middle of that window. Every other branch is a regional tap of the top's
# own registers. The builder has already put delay buffers of its own ahead
# of some taps. Further delay buffers, each right before a branch's head pin,
# hold back every branch that is early against the latest one of its clock.
lassign [fabric_clock::tile_insertion $::env(FABRIC_TILE_LIB_SLOW)] tile_min tile_max
set tile_middle [expr {($tile_min + $tile_max) / 2.0}]
set block [ord::get_db_block]

# registers below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# branch name -> {clock, head pins, arrival pins, offset}
set branches [dict create tiles [list clk \
  [list [[$block findInst clk_htree_west] findITerm A] [[$block findInst clk_htree_east] findITerm A]] \
  [fabric_clock::tile_pins] $tile_middle]]
foreach inst [$block getInsts] {
  if {![regexp {^(clk|link_clk)_tap_(west|east|south|north)$} [$inst getName] -> clock region]} continue
  dict set branches ${clock}_$region [list $clock [list [$inst findITerm A]] \
    [registers_below [[$inst findITerm Y] getNet]] 0.0]
}

proc branch_means {} {
  upvar branches branches
  set means [dict create]
  dict for {name branch} $branches {
    lassign $branch clock head pins offset
    lassign [fabric_clock::spread $pins] count low mean high
    dict set means $name [expr {$mean + $offset}]
  }
  return $means
}

# a delay buffer right before each head pin; returns the new head pins
proc delay_stage {name head} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set new_head {}
  set index 0
  foreach iterm $head {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    lappend new_head [$inst findITerm A]
    incr index
  }
  return $new_head
}

set stage_delay [dict create]
set stages [dict create]
# The target of each clock is its latest branch before any delay is added,
# so that no branch chases another one's overshoot.
set means [branch_means]
set targets [dict create]
dict for {name mean} $means {
  set clock [lindex [dict get $branches $name] 0]
  if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} { dict set targets $clock $mean }
}
for {set round 0} {$round < 4} {incr round} {
  set means [branch_means]
  puts "clock balance: round $round, [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }] ps"
  set pending [dict create]
  dict for {name mean} $means {
    lassign [dict get $branches $name] clock head pins offset
    set gap [expr {[dict get $targets $clock] - $mean}]
    if {![dict exists $stage_delay $name]} { dict set stage_delay $name 25.0 }
    set count [expr {min(16, round($gap / [dict get $stage_delay $name]))}]
    if {$count < 1} continue
    for {set i 0} {$i < $count} {incr i} {
      set index [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      set head [delay_stage clk_balance_${name}_$index $head]
      dict set stages $name [expr {$index + 1}]
    }
    dict set branches $name [list $clock $head $pins $offset]
    dict set pending $name [list $mean $count]
  }
  if {![dict size $pending]} break
  estimate_parasitics -placement
  set means [branch_means]
  dict for {name entry} $pending {
    lassign $entry before count
    set measured [expr {([dict get $means $name] - $before) / $count}]
    if {$measured > 5.0} { dict set stage_delay $name $measured }
  }
}
puts "clock balance: delay stages $stages"

lassign [fabric_clock::spread [fabric_clock::register_pins clk]] count low mean high
puts [format "clock balance: clk top registers %d, %.1f / %.1f / %.1f ps (min / mean / max)" $count $low $mean $high]
lassign [fabric_clock::spread [fabric_clock::tile_pins]] count low mean high
puts [format "clock balance: tile pins %d, %.1f / %.1f / %.1f ps, tile flops from %.1f to %.1f ps" \
  $count $low $mean $high [expr {$low + $tile_min}] [expr {$high + $tile_max}]]
lassign [fabric_clock::spread [fabric_clock::register_pins link_clk]] count low mean high
puts [format "clock balance: link_clk registers %d, %.1f / %.1f / %.1f ps" $count $low $mean $high]

# Chains visit their flops leaf by leaf of the tree (scan_restitch.tcl), in
# the order of the old chain, or with SCAN_ORDER_BY_ARRIVAL from the latest
# leaf to the earliest by the clock arrivals of the balanced tree.
source flow/scripts/scan_restitch.tcl
scan_restitch $::env(REPORTS_DIR)/4_scan_chains.txt \
  [expr {$::env(SCAN_ORDER_BY_ARRIVAL) ? "arrival" : "position"}]

# Budgets follow the balanced tree
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/fabric/tile_input_margin.tcl
source flow/fabric/tile_output_margin.tcl
source flow/fabric/scan_enable_hold.tcl
estimate_parasitics -placement

# Reset into the tiles
# Each tile's reset leaf (g_tile_reset) also resets the tile's local stage,
# so the placer puts it by the stage at the die's edge, while the tile's
# rst_n pin faces the channel between the rows: the wire runs 170 um round
# the tile, its long leg on M3. In the layout of record of make signoff at
# 05eef88 the leaf's INVx4 drove the stage's gates and that wire together
# (4.8 kohm to the pin), and flat timing at 1.0 ns read -12.8 ps into tile
# 0's output registers: 70 ps of wire, and 237 ps of slew at the pin, which
# slowed the tile's own input buffer. The fabric's timing, through the
# tile's Liberty view, read +67.1 ps on the same path (signoff-fabric_1ghz-3):
# the view's setup time at rst_n is one figure, without the OCV derates of
# the tile's own paths and without the pin's slew. So the fabric's repair
# never sees this path, and it is mended here, in two steps:
# - each rst_n pin gets a driver of its own, an SLVT BUFx12f right by the
#   leaf's inverter, kept from repair by dont_touch;
# - each leaf flop takes its clock one level up the tree, from the net that
#   feeds its leaf buffer, so it launches earlier by that buffer's delay.
# A repeater halfway along the wire (fabric-grt-reset-2 and -3) read worse
# than the driver alone at global route.
if {$::env(FABRIC_TILE_RESET_DRIVERS)} {
  set ::tile_reset_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
  set tile_reset_buffers {}
  for {set k 0} {$k < 8} {incr k} {
    set pin [get_pins u_tile$k/rst_n]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "reset: u_tile$k/rst_n has [llength $drivers] drivers" }
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
    lassign [[$driver_inst findITerm [get_property $drivers lib_pin_name]] getAvgXY] found x y
    if {!$found} { error "reset: no location for [get_full_name $drivers]" }
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    # insert_buffer appends a number to the name it is given
    set before [get_cells -quiet tile_reset_driver_$k*]
    insert_buffer -load_pins $pin -buffer_cell $::tile_reset_cell -location [list $x $y] \
      -buffer_name tile_reset_driver_$k -net_name tile_reset_$k
    set added {}
    foreach cell [get_cells tile_reset_driver_$k*] {
      if {[lsearch $before $cell] < 0} { lappend added $cell }
    }
    if {[llength $added] != 1} { error "reset: [llength $added] new cells named tile_reset_driver_$k*" }
    lappend tile_reset_buffers $added
    puts [format "reset: u_tile%d/rst_n driven by %s at (%.1f, %.1f) um, after %s" \
      $k [get_full_name $added] $x $y [get_full_name $drivers]]

    set leaf [$block findInst "g_tile_reset\\\[$k\\\].leaf_q\$_DFF_P_"]
    if {$leaf eq "NULL"} { error "reset: no leaf flop for tile $k" }
    set clock_pin [$leaf findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "reset: the clock of [$leaf getName] comes from no buffer"
    }
    set upstream [[$leaf_buffer findITerm A] getNet]
    set arrival_before [get_property [get_pins [$leaf getName]/CLK] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $upstream
    puts [format "reset: %s clocked from %s (ahead of %s), was %.1f ps" [$leaf getName] \
      [$upstream getName] [$leaf_buffer getName] $arrival_before]
  }
  set_dont_touch $tile_reset_buffers
  estimate_parasitics -placement
  for {set k 0} {$k < 8} {incr k} {
    set leaf [$block findInst "g_tile_reset\\\[$k\\\].leaf_q\$_DFF_P_"]
    puts [format "reset: %s clock arrival %.1f ps, setup slack at u_tile%d/rst_n %.1f ps" [$leaf getName] \
      [get_property [get_pins [$leaf getName]/CLK] arrival_max_rise] $k \
      [get_property [get_pins u_tile$k/rst_n] slack_max]]
  }
}

source flow/fabric/repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
