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

# clk: root at the fabric centre
set clk_net [port_net clk]
set clk_loads [loads $clk_net]
set root_net [trunk_buffer clk_root BUFx24_ASAP7_75t_L $centre_x $channel_y $clk_net]
move $clk_loads $root_net

# H-tree: one branch to each half of the row, one leaf to each column, and
# each leaf drives the facing clock pins of the column's two tiles
set tile_pins {}
foreach half {west east} first {0 2} {
  set branch_x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2}]
  set branch_net [trunk_buffer clk_htree_$half BUFx16f_ASAP7_75t_L $branch_x $channel_y $root_net]
  foreach column [list $first [expr {$first + 1}]] {
    set leaf_net [trunk_buffer clk_leaf_$column BUFx24_ASAP7_75t_L [lindex $columns $column] $channel_y $branch_net]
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

proc make_taps {prefix loads input_net} {
  upvar tap_places tap_places west_x1 west_x1 east_x2 east_x2 channel_y channel_y
  set groups [dict create]
  foreach iterm $loads {
    dict lappend groups [region $iterm] $iterm
  }
  set summary {}
  dict for {name members} $groups {
    lassign [dict get $tap_places $name] x y
    move $members [trunk_buffer ${prefix}_$name BUFx16f_ASAP7_75t_L $x $y $input_net]
    lappend summary "$name [llength $members]"
  }
  return $summary
}

set top_loads {}
foreach iterm $clk_loads {
  if {$iterm ni $tile_pins} { lappend top_loads $iterm }
}
set clk_taps [make_taps clk_tap $top_loads $root_net]

# link_clk: its own root beside the clk root, and taps at both ends
set link_net [port_net link_clk]
set link_loads [loads $link_net]
set link_root_net [trunk_buffer link_clk_root BUFx16f_ASAP7_75t_L [expr {$centre_x - 2.0}] $channel_y $link_net]
set link_taps [make_taps link_clk_tap $link_loads $link_root_net]
puts "clock trunk: [llength $tile_pins] tile pins on 4 leaves; clk taps: [join $clk_taps {, }]; link_clk taps: [join $link_taps {, }]"

# The builder runs from the clock ports as usual but skips the trunk nets, so
# the H-tree keeps its shape and the tiles get no macro tree of their own.
# Handed only the taps (-clk_nets), it left the clock gates' outputs unbuilt.
set_cts_config -skip_nets [list clk_root link_clk_root clk_htree_west clk_htree_east clk_leaf_0 clk_leaf_1 clk_leaf_2 clk_leaf_3]
