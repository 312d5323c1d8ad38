# Views of the routed tile for the fabric, one corner a session

# A session holds one corner's Liberty only: with both loaded, the fast view
# took the slow clock-to-output. The SDC is read with TILE_PORT_DRIVERS = 0,
# since write_timing_model counts a clock port's driving cell into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set views $::env(TILE_VIEWS_DIR)
set speed [dict get {WC SS BC FF TC TT} $::env(CORNER)]
set stage [expr {[info exists ::env(TILE_VIEWS_STAGE)] ? $::env(TILE_VIEWS_STAGE) : "6_final"}]
read_db $results/$stage.odb

# Extracted parasitics of the final database; an earlier stage, for interim
# views only, is estimated from its global routes.
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} elseif {$stage ne "6_final"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} else {
  error "views: no $results/$stage.spef"
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Liberty
write_timing_model -library_name twite_tile_$speed -cell_name twite_tile $views/twite_tile_$speed.lib
puts "views: $views/twite_tile_$speed.lib"
if {$speed ne "SS"} exit

# M6 bands
# The bands are the M6 obstructions that the floorplan put in. Every M6
# shape of the tile, wire, via or pin, must stay out of them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$obstruction getInstance] eq "NULL"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != 2} {
  error "views: [llength $bands] M6 band obstructions, expected 2"
}

proc in_band {low high} {
  foreach band $::bands {
    lassign $band band_low band_high
    if {$high > $band_low && $low < $band_high} { return 1 }
  }
  return 0
}

set intruders {}
set intruder_boxes {}
set m6_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
        } elseif {[$shape getTechLayer] ne $m6} {
          continue
        }
        incr m6_shapes
        if {[in_band [$shape yMin] [$shape yMax]]} {
          lappend intruders [$net getName]
          lappend intruder_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
      } elseif {[$box getTechLayer] ne $m6} {
        continue
      }
      incr m6_shapes
      if {[in_band [$box yMin] [$box yMax]]} { lappend intruders "[$net getName] supply" }
    }
  }
}
puts "views: $m6_shapes M6 shapes, [llength $intruders] in the bands"
# A routing that is not yet clean can leave signal wires in a band. The run
# stops there, unless TILE_VIEWS_BAND_WIRES = obstruct, which keeps each such
# wire in the abstract as an M6 obstruction so that the fabric routes around it.
set obstruct_wires [expr {[info exists ::env(TILE_VIEWS_BAND_WIRES)] && $::env(TILE_VIEWS_BAND_WIRES) eq "obstruct"}]
if {[llength $intruders]} {
  set message "M6 shapes in the bands on [lsort -unique $intruders]"
  if {!$obstruct_wires || [string match "* supply*" $intruders]} { error "views: $message" }
  puts "views: $message, kept as obstructions"
}

# LEF abstract
# Every layer up to M5 is taken over the whole tile. On M6 the bands stay
# open, so the fabric can route its quadrant buses across.
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} { odb::dbObstruction_destroy $obstruction }
}
set full_lef $views/twite_tile.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set open_rects {}
set low [$die yMin]
foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$band_low / double($dbu)}]]
  }
  set low $band_high
}

set input [open $full_lef]
set lines [split [read $input] "\n"]
close $input
set output [open $views/twite_tile.lef w]
set in_obs 0
set layer ""
set replaced 0
foreach text $lines {
  if {[regexp {^\s*OBS\s*$} $text]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $text -> layer]} {
    puts $output $text
    if {$layer eq "M6"} {
      foreach rect $open_rects { puts $output $rect }
      foreach box $intruder_boxes {
        puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
      }
      incr replaced
    }
    continue
  }
  if {$in_obs && $layer eq "M6" && [regexp {^\s*RECT} $text]} continue
  if {$in_obs && [regexp {^\s*END\s*$} $text]} { set in_obs 0 }
  puts $output $text
}
close $output
file delete $full_lef
if {$replaced != 1} {
  error "views: found $replaced M6 obstruction sections in the abstract"
}
puts "views: $views/twite_tile.lef, M6 obstructed in [llength $open_rects] strips outside the bands"
