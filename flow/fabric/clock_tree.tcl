# Clock trunks before the tree builder: the clk H-tree along the middle
# channel to the tiles, and the taps from which the builder clocks the top's
# own registers in clk and link_clk

source flow/scripts/fabric_geometry.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tiles [fabric::tiles]

# a buffer at (x, y) um driven by input_net; returns its output net
proc trunk_buffer {name master_name x y input_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  $inst setLocation [expr {[fabric::to_dbu $x] - $width / 2}] [fabric::to_dbu $y]
  $inst setPlacementStatus PLACED
  # Verilog gives nets and instances one namespace, so the net takes a suffix.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  $net setSigType CLOCK
  return $net
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# geometry: the middle channel and the column centres
lassign [fabric::outline] die_width die_height
set centre_x [expr {$die_width / 2}]
lassign [fabric::tile_box [lindex $tiles 0]] x1 y1 x2 row0_top
lassign [fabric::tile_box [lindex $tiles 4]] x1 row1_bottom
set channel_y [expr {($row0_top + $row1_bottom) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set clk_pin [[lindex $tiles $column] findITerm clk]
  set box [$clk_pin getBBox]
  lappend columns [fabric::um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A repeated trunk: buffers of one master at equal steps of at most
# trunk_step um on the straight line from (x0, y0) towards (x1, y1), both ends
# left out. Each net of the trunk has one sink, so the tree builder passes it
# by. Returns the net at the far end.
# (ORFS sources this script inside a procedure, hence the '::'.)
set ::trunk_step 45.0
set ::trunk_master BUFx12f_ASAP7_75t_L
proc trunk_line {prefix input_net x0 y0 x1 y1} {
  set trunk_step $::trunk_step
  set trunk_master $::trunk_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / $trunk_step)) - 1)}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {double($i) / ($count + 1)}]
    set net [trunk_buffer ${prefix}_rep$i $trunk_master [expr {$x0 + $f * ($x1 - $x0)}] \
      [expr {$y0 + $f * ($y1 - $y0)}] $net]
  }
  return $net
}

# clk: root at the fabric centre
set clk_net [port_net clk]
set clk_loads [loads $clk_net]
set root_net [trunk_buffer clk_root BUFx24_ASAP7_75t_L $centre_x $channel_y $clk_net]
move $clk_loads $root_net

# H-tree: one branch to each half of the row, one leaf to each column, and
# each leaf drives the facing clock pins of the column's two tiles. The
# columns lie symmetric about the centre, so the west and east halves are
# mirror images: the same repeaters at the same distances, and wires of the
# same length. With the trunk of fabric-route-4 left to the tree builder, the
# west link_clk branch ran one 200 um wire and reached its tap 74 ps after
# the east one at FF, though the two were balanced at SS.
set tile_pins {}
set trunk_nets {}
foreach half {west east} first {0 2} {
  set branch_x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2}]
  set to_branch [trunk_line clk_htree_$half $root_net $centre_x $channel_y $branch_x $channel_y]
  set branch_net [trunk_buffer clk_htree_$half BUFx16f_ASAP7_75t_L $branch_x $channel_y $to_branch]
  foreach column [list $first [expr {$first + 1}]] {
    set x [lindex $columns $column]
    set to_leaf [trunk_line clk_leaf_$column $branch_net $branch_x $channel_y $x $channel_y]
    set leaf_net [trunk_buffer clk_leaf_$column BUFx24_ASAP7_75t_L $x $channel_y $to_leaf]
    set pins [list [[lindex $tiles $column] findITerm clk] [[lindex $tiles [expr {$column + 4}]] findITerm clk]]
    move $pins $leaf_net
    lappend tile_pins {*}$pins
  }
}

# Regional taps for the top's own registers and clock gates: the bridges at
# the west and east ends, the local stages in the south and north strips. A
# register elsewhere (the reset pipeline) joins the nearest region. Each tap
# gets its own tree from the builder, and post_cts.tcl delays the early taps
# until every region and the tiles meet.
lassign [fabric::tile_box [lindex $tiles 0]] west_x1 row0_y1
lassign [fabric::tile_box [lindex $tiles 7]] east_x1 east_y1 east_x2 row1_y2
proc region {iterm} {
  upvar west_x1 west_x1 east_x2 east_x2 channel_y channel_y
  set box [$iterm getBBox]
  set x [fabric::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [fabric::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $west_x1} { return west }
  if {$x > $east_x2} { return east }
  return [expr {$y < $channel_y ? "south" : "north"}]
}
set tap_places [dict create \
  west [list [expr {$west_x1 / 2}] $channel_y] \
  east [list [expr {($east_x2 + $die_width) / 2}] $channel_y] \
  south [list $centre_x [expr {$row0_y1 / 2}]] \
  north [list $centre_x [expr {($row1_y2 + $die_height) / 2}]]]

# Each tap hangs on a repeated trunk of its own from the clock's root, which
# runs along the channel between the rows (west and east) or the column
# channel at the centre (south and north).
proc make_taps {prefix loads input_net root_x root_y} {
  upvar tap_places tap_places west_x1 west_x1 east_x2 east_x2 channel_y channel_y
  set groups [dict create]
  foreach iterm $loads {
    dict lappend groups [region $iterm] $iterm
  }
  set summary {}
  dict for {name members} $groups {
    lassign [dict get $tap_places $name] x y
    if {$name in {west east}} {
      set y $root_y
      set feed [trunk_line ${prefix}_$name $input_net $root_x $root_y $x $y]
    } else {
      set x $root_x
      set feed [trunk_line ${prefix}_$name $input_net $root_x $root_y $x $y]
    }
    move $members [trunk_buffer ${prefix}_$name BUFx16f_ASAP7_75t_L $x $y $feed]
    lappend summary "$name [llength $members]"
  }
  return $summary
}

set top_loads {}
foreach iterm $clk_loads {
  if {$iterm ni $tile_pins} { lappend top_loads $iterm }
}
set clk_taps [make_taps clk_tap $top_loads $root_net $centre_x $channel_y]

# link_clk: its own root two rows below the clk root, and taps at both ends
set link_net [port_net link_clk]
set link_loads [loads $link_net]
set link_y [expr {$channel_y - 0.54}]
set link_root_net [trunk_buffer link_clk_root BUFx16f_ASAP7_75t_L $centre_x $link_y $link_net]
set link_taps [make_taps link_clk_tap $link_loads $link_root_net $centre_x $link_y]
puts "clock trunk: [llength $tile_pins] tile pins on 4 leaves; clk taps: [join $clk_taps {, }]; link_clk taps: [join $link_taps {, }]"

# The tree builder passes by the trunks' nets, which have one sink each, and
# builds a tree below each tap.
