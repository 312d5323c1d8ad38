# Scan chains reordered by clock leaf once the clock tree is built
#
# The chains are stitched by location after global placement, before any
# clock tree exists. Two neighbours on a chain then often hang on different
# leaves of the tree, and the shift path between them carries the skew
# between those leaves: in the routed tile of tile-route-5, 2,503 of the
# 2,735 hold buffers drove an SI pin. This script keeps every chain's flops,
# its ports and its end cell, and changes only the order in which the chain
# visits its flops: leaf net by leaf net, so that a flop's scan input comes
# from a flop on the same clock net wherever the chain allows it.
#
# A flop named *_sync.meta_q* (a synchronizer's first stage) stays glued to
# the flop after it, so that no chain ends on a first stage.
#
# Usage: source this file, then scan_restitch REPORT_FILE. Chains whose
# scan input reaches no scan flop of this block (a fabric chain that runs
# through a tile) are left as they are. The report lists each reordered chain
# as "chain N length L ending CELL", then its flops in order, as the
# location stitch does.

namespace eval scan_restitch {}

# The flop whose SI pin is on the net, or "" when there is none. A buffer
# right after the port is followed.
proc scan_restitch::si_load {net follow_buffers} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set found {}
    set buffers {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set master [[$iterm getInst] getMaster]
      if {[$mterm getName] eq "SI" && [string match SDFH* [$master getName]]} {
        lappend found [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $found] > 1} {
      error "scan_restitch: net [$net getName] drives [llength $found] SI pins"
    }
    if {[llength $found] == 1} { return [list [lindex $found 0] $net] }
    if {!$follow_buffers || [llength $buffers] != 1} { return {} }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

proc scan_restitch::chain_of {block chain} {
  set bterm [$block findBTerm [format {scan_in[%d]} $chain]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set head [scan_restitch::si_load [$bterm getNet] 1]
  if {$head eq {}} { return {} }
  lassign $head inst head_net
  set members [list $inst]
  set seen [dict create [$inst getName] 1]
  while 1 {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan_restitch: [$inst getName] has no QN net" }
    set next [scan_restitch::si_load $net 0]
    if {$next eq {}} break
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} { error "scan_restitch: chain $chain loops at [$inst getName]" }
    dict set seen [$inst getName] 1
    lappend members $inst
  }
  set end [$block findInst [format {scan_chain_end_%d} $chain]]
  if {$end eq "NULL"} { error "scan_restitch: chain $chain has no end cell" }
  if {[[$end findITerm A] getNet] ne $net} {
    error "scan_restitch: chain $chain ends on [[lindex $members end] getName], not on its end cell"
  }
  return [list $head_net $members $end]
}

proc scan_restitch::clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

proc scan_restitch {report} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
  }
  set record [open $report w]
  foreach chain [lsort -integer $chains] {
    set found [scan_restitch::chain_of $block $chain]
    if {$found eq {}} continue
    lassign $found head_net members end

    # Units: a synchronizer's first stage with the flop after it
    set units {}
    set pending {}
    foreach inst $members {
      lappend pending $inst
      if {[regexp {_sync\.meta_q} [$inst getName]]} continue
      lappend units $pending
      set pending {}
    }
    if {[llength $pending]} { error "scan_restitch: chain $chain ends on a first stage" }

    # Leaf groups, in the order of their mean position along the old chain
    set groups [dict create]
    set index 0
    foreach unit $units {
      dict lappend groups [scan_restitch::clock_net [lindex $unit 0]] [list $index $unit]
      incr index
    }
    set keyed {}
    dict for {leaf entries} $groups {
      set sum 0
      foreach entry $entries { incr sum [lindex $entry 0] }
      lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach entry [lindex $group 1] { lappend order {*}[lindex $entry 1] }
    }
    if {[llength $order] != [llength $members]} { error "scan_restitch: chain $chain lost flops" }

    # Neighbours on different leaves, before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[scan_restitch::clock_net [lindex $members $i]] ne [scan_restitch::clock_net [lindex $members $i-1]]} { incr before }
      if {[scan_restitch::clock_net [lindex $order $i]] ne [scan_restitch::clock_net [lindex $order $i-1]]} { incr after }
    }

    # Rewire
    set previous $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set a [$end findITerm A]
    $a disconnect
    $a connect $previous
    set last [lindex $order end]
    $end setLocation {*}[$last getLocation]
    $end setPlacementStatus PLACED

    puts [format "scan_restitch: chain %d, %d flops on %d leaves, leaf changes %d before, %d after" \
      $chain [llength $order] [dict size $groups] $before $after]
    puts $record "chain $chain length [llength $order] ending [[$end getMaster] getName]"
    foreach inst $order { puts $record "  [$inst getName]" }
  }
  close $record
}
