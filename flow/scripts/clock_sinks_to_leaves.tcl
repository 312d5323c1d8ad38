# Clock sinks moved off the tree's upper levels onto its leaves
#
# The tree builder can leave a few registers on a net of an upper level of
# the tree, beside the buffers of the level below. Such a net spans a large
# part of the block: in tile-route-8 the net clknet_1_0__leaf_clk_regs ran
# from x = 3 to x = 77 um to feed 14 leaf buffers, and the two registers on
# it saw 66.8 ps of clock slew at TT against the limit of 60 ps, and arrived
# about 40 ps before the mean of the block's registers.
#
# This script takes every register clock pin and clock gate clock pin that
# shares a clock net with a clock buffer of the tree off that net. Where one
# of those buffers that drives only sinks (a leaf) lies within 12 um, the pin
# moves onto that leaf's net; else a BUFx4f placed at the register drives it
# from the upper net. Either way the pin sees a leaf's slew and about a
# leaf's arrival. The tree builder's dummy loads and delay buffers stay.
#
# Usage: source this file, then clock_sinks_to_leaves. It returns the number
# of pins moved, and prints one line a move.

namespace eval clock_sinks {}

# true for an instance that the tree builder added as a clock buffer
proc clock_sinks::is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] && [regexp {^clk(buf|load)} [$inst getName]]}
}

# the clock pins of registers and clock gates on the net
proc clock_sinks::sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
    lappend found $iterm
  }
  return $found
}

# the tree buffers that the net drives
proc clock_sinks::buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_buffer [$iterm getInst]]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc clock_sinks::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_sinks_to_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {12 * $dbu}]
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set moved 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers [clock_sinks::buffers $net]
    if {![llength $buffers]} continue
    set sinks [clock_sinks::sinks $net]
    if {![llength $sinks]} continue
    # leaves: buffers whose output net drives no further tree buffer
    set leaves {}
    foreach buffer $buffers {
      set output [$buffer getFirstOutput]
      if {$output eq "NULL" || $output eq ""} continue
      set out [$output getNet]
      if {$out eq "NULL"} continue
      if {![llength [clock_sinks::buffers $out]]} { lappend leaves $buffer }
    }
    if {![llength $leaves]} continue
    foreach iterm $sinks {
      lassign [clock_sinks::centre [$iterm getInst]] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [clock_sinks::centre $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set inst [$iterm getInst]
      if {$best_distance <= $reach} {
        set target [[$best getFirstOutput] getNet]
        incr moved
      } else {
        set name clksink_buf_[incr buffered]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set target [odb::dbNet_create $block ${name}_net]
        $target setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $target
      }
      $iterm disconnect
      $iterm connect $target
      puts [format "clock_sinks: %s/%s from %s to %s (nearest leaf %.1f um away)" [$inst getName] \
        [[$iterm getMTerm] getName] [$net getName] [$target getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  puts "clock_sinks: $moved clock pins moved onto leaves, $buffered given a buffer of their own"
  return [expr {$moved + $buffered}]
}
