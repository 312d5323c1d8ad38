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

proc clock_sinks::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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

# Wide leaves split in two
#
# A leaf of a clock gate can spread its registers over much of the block: in
# tile-route-8 one group table entry's gate had a leaf of 14 registers over
# 20 x 27 um, whose far pins saw 66.6 ps of slew at TT against 60. Each leaf
# whose registers span more than max_span um (half perimeter) is cut at the
# median of its longer side. A second buffer of the leaf driver's master,
# driven from the same net as the driver, takes the far half, and each buffer
# moves to the centre of its half, so the tree keeps its depth.
proc split_wide_leaves {max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![clock_sinks::is_tree_buffer $driver]} continue
    if {[llength [clock_sinks::buffers $net]]} continue
    set sinks [clock_sinks::sinks $net]
    if {[llength $sinks] < 4} continue

    # span of the registers
    set points {}
    foreach iterm $sinks {
      lappend points [list {*}[clock_sinks::centre [$iterm getInst]] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $max_span * $dbu} continue

    # halves along the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]

    set input_net [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set name [$driver getName]_split
    set buffer [odb::dbInst_create $block $master $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $far_net
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $far_net
    }
    foreach group [list $near $far] inst [list $driver $buffer] {
      set x [expr {round([clock_sinks::mean [lmap point $group {lindex $point 0}]]) - [$master getWidth] / 2}]
      set y [expr {round([clock_sinks::mean [lmap point $group {lindex $point 1}]])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr split
    puts [format "clock_sinks: %s split, %d registers over %.1f x %.1f um, %d moved to %s" [$net getName] \
      [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $far] $name]
  }
  puts "clock_sinks: $split wide leaves split"
  return $split
}
