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
# Buffers that placement repair put on the old chain's nets are passed
# through when the chain is traced, and taken out once they drive nothing;
# the flow's later repair buffers the new nets where they need it.
#
# With the order "arrival" (the 1.0 GHz build's SCAN_ORDER_BY_ARRIVAL), the
# leaves follow one another from the latest clock arrival to the earliest, so that each step from one leaf to the next launches on a later
# edge than it captures on, and the skew between the two leaves adds to the
# step's hold slack instead of taking from it. Ordered by position along
# the old chain instead (fabric-route-11, tile-route-19), a step went from
# an early leaf to a late one about as often as the other way, and those
# steps took delay cells: 500 at the fabric and 223 in the tile. Scan shift
# runs at 100 MHz, so the steps' setup has room for the longer wires.
#
# With the order "position" (release 1.0's), the leaves follow one another
# in the order of their mean position along the old chain.
#
# Usage: source this file, then scan_restitch REPORT_FILE ?ORDER?, ORDER
# "position" (the default) or "arrival". For "arrival" the clock arrival is
# read at each flop's clock pin, so the timer must have the clocks
# propagated and parasitics estimated. Chains whose
# scan input reaches no scan flop of this block (a fabric chain that runs
# through a tile) are left as they are. The report lists each reordered chain
# as "chain N length L ending CELL", then its flops in order, as the
# location stitch does.

namespace eval scan_restitch {}

# The flop whose SI pin is on the net, the net that reaches it and the
# buffers passed on the way, or "" when there is none. Buffers that
# placement repair put on a long scan net are followed.
proc scan_restitch::si_load {net} {
  set passed {}
  for {set depth 0} {$depth < 8} {incr depth} {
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
    if {[llength $found] == 1} { return [list [lindex $found 0] $net $passed] }
    # Of several buffers, the one whose fan-out leads to a scan input
    set next {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set ahead [scan_restitch::si_load $out]
      if {$ahead ne {}} {
        lassign $ahead inst reached more
        return [list $inst $reached [concat $passed [list $buffer] $more]]
      }
    }
    return {}
  }
  return {}
}

# The buffers from a net to the pin, when the pin lies at most a few buffers
# down; "" when it doesn't.
proc scan_restitch::path_to {net iterm} {
  if {[$iterm getNet] eq $net} { return [list ok] }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set rest [scan_restitch::path_to $out $iterm]
    if {$rest ne {}} { return [concat [list $inst] $rest] }
  }
  return {}
}

# Buffers left driving nothing are taken out, with their output nets.
proc scan_restitch::remove_dead {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      set loaded 0
      if {$out ne "NULL"} {
        if {[llength [$out getBTerms]]} { set loaded 1 }
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { set loaded 1 }
        }
      }
      if {$loaded} { lappend left $buffer; continue }
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set changed 1
    }
    set buffers $left
  }
  return $removed
}

proc scan_restitch::chain_of {block chain} {
  set bterm [$block findBTerm [format {scan_in[%d]} $chain]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set head [scan_restitch::si_load [$bterm getNet]]
  if {$head eq {}} { return {} }
  # The chain starts on the net that reaches its first SI pin; buffers
  # between the port and that net stay.
  lassign $head inst head_net
  set members [list $inst]
  set buffers {}
  set seen [dict create [$inst getName] 1]
  while 1 {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan_restitch: [$inst getName] has no QN net" }
    set next [scan_restitch::si_load $net]
    if {$next eq {}} break
    lassign $next inst reached passed
    lappend buffers {*}$passed
    if {[dict exists $seen [$inst getName]]} { error "scan_restitch: chain $chain loops at [$inst getName]" }
    dict set seen [$inst getName] 1
    lappend members $inst
  }
  set end [$block findInst [format {scan_chain_end_%d} $chain]]
  if {$end eq "NULL"} { error "scan_restitch: chain $chain has no end cell" }
  set tail [scan_restitch::path_to $net [$end findITerm A]]
  if {$tail eq {}} {
    error "scan_restitch: chain $chain ends on [[lindex $members end] getName], not on its end cell"
  }
  lappend buffers {*}[lrange $tail 0 end-1]
  return [list $head_net $members $end $buffers]
}

proc scan_restitch::clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# The late clock arrival at a flop's clock pin, in the timer's unit
proc scan_restitch::arrival {inst} {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "scan_restitch: no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

proc scan_restitch {report {leaf_order position}} {
  if {$leaf_order ni {position arrival}} { error "scan_restitch: no leaf order $leaf_order" }
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
  }
  set record [open $report w]
  foreach chain [lsort -integer $chains] {
    set found [scan_restitch::chain_of $block $chain]
    if {$found eq {}} continue
    lassign $found head_net members end buffers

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

    # Leaf groups, by their mean position along the old chain or from the
    # latest clock arrival to the earliest; within a leaf, the flops keep
    # their order along the old chain
    set groups [dict create]
    set index 0
    foreach unit $units {
      dict lappend groups [scan_restitch::clock_net [lindex $unit 0]] [list $index $unit]
      incr index
    }
    set keyed {}
    dict for {leaf entries} $groups {
      if {$leaf_order eq "arrival"} {
        set key {}
        foreach entry $entries {
          foreach inst [lindex $entry 1] {
            set arrival [scan_restitch::arrival $inst]
            if {$key eq {} || $arrival > $key} { set key $arrival }
          }
        }
        # latest first
        set key [expr {-$key}]
      } else {
        set key 0
        foreach entry $entries { incr key [lindex $entry 0] }
        set key [expr {double($key) / [llength $entries]}]
      }
      lappend keyed [list $key $entries]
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
    set removed [scan_restitch::remove_dead $buffers]
    set last [lindex $order end]
    $end setLocation {*}[$last getLocation]
    $end setPlacementStatus PLACED

    puts [format "scan_restitch: chain %d, %d flops on %d leaves (%s order), leaf changes %d before, %d after, %d of %d buffers removed" \
      $chain [llength $order] [dict size $groups] $leaf_order $before $after $removed [llength $buffers]]
    puts $record "chain $chain length [llength $order] ending [[$end getMaster] getName]"
    foreach inst $order { puts $record "  [$inst getName]" }
  }
  close $record
}
