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

# Chains visit their flops leaf by leaf of the tree (scan_restitch.tcl)
source flow/scripts/scan_restitch.tcl
scan_restitch $::env(REPORTS_DIR)/4_scan_chains.txt

# Budgets follow the balanced tree
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/fabric/repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
