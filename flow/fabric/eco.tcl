# Timing ECO on the routed fabric (5_2_route.odb), both corners in one session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Extraction reorders every wire and drops its patches (the min-area
# rectangles). On a stock block, check_drc read 5,843 violations in a
# database written after it, against 5 before. So it runs on copies of the
# wires. The routed wires are attached again before anything else, and the
# extracted values, which timing keeps from the SPEF, leave the database.
set block [ord::get_db_block]
set routed_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  [odb::dbWire_create $net] append $wire
  lappend routed_wires $net $wire
}
extract_and_read $results/5_4_eco.spef
foreach {net wire} $routed_wires {
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net destroyParasitics
}

set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/fabric/tile_input_margin.tcl
source flow/fabric/tile_output_margin.tcl
source flow/fabric/scan_enable_hold.tcl

# Supply pins of dont_touch cells
# global_connect leaves a dont_touch cell alone, so the reset drivers that
# post_cts.tcl puts in had no supply net in the first build with them
# (sign-off's grid check failed on their 16 supply pins, make signoff at
# 756d9cb). Their pins go on VDD and VSS here, with dont_touch lifted for it.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set supply_fixed 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    switch -- [[$iterm getMTerm] getSigType] {
      POWER { set net $vdd }
      GROUND { set net $vss }
      default { continue }
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    incr supply_fixed
  }
}
puts "eco: $supply_fixed supply pins of dont_touch cells connected"

# Drivers near the slew limit
# Sign-off's extraction read up to 13% more slew than the ECO's on the
# tile's nets (split_loads.tcl). At the fabric the scan_out[6] port buffer
# read 0.3253 ns at sign-off (make signoff at 756d9cb) after the ECO's
# repair_design had left it. So every driver whose own pin or load pins
# read over FABRIC_ECO_DRIVER_MARGIN percent below the limit takes its SLVT
# twin in place, which moves no wire.
proc fabric_swap_slow_drivers {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0.0} { error "eco: no slew limit" }
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set swapped {}
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$iterm isOutputSignal]} { set driver $iterm }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $threshold} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set twin NULL
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]
        && ![regexp {^(DFF|SDF|ICG|HB|DHL|DLL|ASYNC|TIE|FILLER|DECAP|TAP)} $base]} {
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
    }
    if {$twin eq "NULL"} {
      lappend kept [format "%s (%s, %.0f ps)" [$net getName] $master_name $worst]
      continue
    }
    $inst swapMaster $twin
    lappend swapped [format "%s (%s, %.0f ps)" [$net getName] [$inst getName] $worst]
  }
  puts [format "eco: %d drivers of nets over %.0f ps to SLVT%s%s" [llength $swapped] $threshold \
    [expr {[llength $swapped] ? ": [join $swapped {, }]" : ""}] \
    [expr {[llength $kept] ? "; kept: [join $kept {, }]" : ""}]]
  return [llength $swapped]
}
set drivers_swapped 0
set driver_margin [expr {[info exists ::env(FABRIC_ECO_DRIVER_MARGIN)] ? $::env(FABRIC_ECO_DRIVER_MARGIN) : 0}]
if {$driver_margin > 0} {
  set drivers_swapped [fabric_swap_slow_drivers $driver_margin]
}

# Hold is held to a floor above zero, since sign-off read fabric-route-3's
# hold 9.5 ps below the flow's own figure.
set hold_floor [expr {[info exists ::env(FABRIC_ECO_HOLD_FLOOR)] ? $::env(FABRIC_ECO_HOLD_FLOOR) : 5.0}]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
puts [format "eco: routed setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (floor %.1f ps), %d slew misses" \
  $setup_before [total_negative_slack -max] $hold_before $hold_floor $slew_before]
if {$setup_before >= 0.0 && $hold_before >= $hold_floor && $slew_before == 0} {
  if {$supply_fixed || $drivers_swapped} {
    file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb
    write_db $results/5_2_route.odb
    puts "eco: nothing else to repair, 5_2_route.odb written with the supply pins and Vt swaps"
  } else {
    puts "eco: nothing to repair, 5_2_route.odb left as it is"
  }
  exit
}
file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb

# Pins and places of every net, and every cell's master, before the repair
proc net_keys {block} {
  set keys [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set keys [$net getName] [lsort $key]
  }
  return $keys
}
set before [net_keys $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
# The database carries the flow's routing layers and global-route
# adjustments. FASTROUTE_TCL is not sourced, because it would put the
# platform's 0.25 back on every layer.
global_route -start_incremental
source flow/fabric/repair.tcl
# The flow's margins (hold 15 ps at the fabric) would touch hundreds of
# endpoints that already pass: on a copy of fabric-route-4 hold repair put
# 577 cells over the die. Here only real misses are repaired, setup to zero
# and hold to the floor.
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) $hold_floor

# Slew misses first, with a margin of 5% against the extraction here. In
# tile-route-9 one placement buffer (BUFx6f) drove 50 loads, and sign-off
# read 0.342 ns at 20 of its pins against 0.32 ns, though global route had
# met the limit with the flow's 20% margin.
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
repair_design_helper

# Setup only: hold goes to the delay cells below, each right before its load
# pin. On fabric-route-5 the flow's hold repair put an HB4xp67 (114 ps at SS)
# on the shared net of row0_east_in_valid, which also feeds the word gates'
# enables, and took setup from +37.8 to -14.7 ps.
repair_timing_helper -setup

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell right
# before the load pin. A pin with less than 40 ps of setup slack is left
# alone and reported.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set added 0
for {set round 0} {$round < 3} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor \
      -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set round_added 0
  foreach {name hold} $misses {
    if {[string first / $name] < 0} continue
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < 40.0} {
      puts [format "eco: %s left, hold %.1f ps, setup %.1f ps" $name $hold $setup]
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$added \
      -net_name eco_hold_net_$added
    puts [format "eco: delay cell before %s, hold was %.1f ps" $name $hold]
    incr added
    incr round_added
  }
  if {$round_added == 0} break
}
puts "eco: $added delay cells"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up and routed again
set after [net_keys $block]
set rerouted {}
dict for {name key} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $key} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Wire of a held net copied as special boxes, which the router takes as fixed
# shapes. Each path segment becomes its own box with its end extensions. The
# decoder's getRect does not work from Tcl, so patches are read from the raw
# wire data, where a patch is opcode 14 followed by its four offsets.
proc copy_wire {wire swire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      foreach j {0 1 2 3} {
        lappend patches [$wire getData [expr {$i + $j}]]
      }
      incr i 3
    }
  }
  set started 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set box {}
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set started 0
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$started && $y == $y0 && $x != $x0} {
          set box [list [expr {min($x0 - $ext0, $x - $ext)}] [expr {$y - $width / 2}] \
            [expr {max($x0 + $ext0, $x + $ext)}] [expr {$y + $width / 2}]]
        } elseif {$started && $x == $x0 && $y != $y0} {
          set box [list [expr {$x - $width / 2}] [expr {min($y0 - $ext0, $y - $ext)}] \
            [expr {$x + $width / 2}] [expr {max($y0 + $ext0, $y + $ext)}]]
        }
        lassign [list $x $y $ext 1] x0 y0 ext0 started
      }
      6 {
        odb::dbSBox_create $swire [$decoder getVia] $x0 $y0 STRIPE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set ext0 [expr {$width / 2}]
      }
      7 {
        odb::dbSBox_create $swire [$decoder getTechVia] $x0 $y0 STRIPE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set ext0 [expr {$width / 2}]
      }
      8 {
        set patches [lassign $patches dx1 dy1 dx2 dy2]
        set box [list [expr {$x0 + $dx1}] [expr {$y0 + $dy1}] [expr {$x0 + $dx2}] [expr {$y0 + $dy2}]]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
    if {[llength $box]} {
      # The router reads a special box as a centre line, so one side must be even
      lassign $box x1 y1 x2 y2
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr x2
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    }
  }
  $decoder -delete
}

# Every other net is held out of the router's sight
# On a routed database the router works over the whole die and takes every
# routed net it finds in a work area, which would have taken hours on the
# fabric. Each held net's wire is detached and its guides are put aside, so
# that only work areas along the rerouted nets have anything to do. Held
# wires whose guides pass within 10 um of a rerouted net's guides are copied
# to special nets as obstacles. The test runs on a 10 um grid, so some up to
# 20 um away are copied too.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set rerouted_names [dict create]
set near_bins [dict create]
foreach name $rerouted {
  dict set rerouted_names $name 1
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $margin - 1}]} {$i <= [$box xMax] / $margin + 1} {incr i} {
      for {set j [expr {[$box yMin] / $margin - 1}]} {$j <= [$box yMax] / $margin + 1} {incr j} {
        dict set near_bins "$i $j" 1
      }
    }
  }
}
set held {}
set obstacles {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted_names [$net getName]]} continue
  set guides {}
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    for {set i [expr {[$box xMin] / $margin}]} {!$near && $i <= [$box xMax] / $margin} {incr i} {
      for {set j [expr {[$box yMin] / $margin}]} {!$near && $j <= [$box yMax] / $margin} {incr j} {
        set near [dict exists $near_bins "$i $j"]
      }
    }
  }
  if {$near || ![llength $guides]} {
    set obstacle [odb::dbNet_create $block eco_obstacle_[llength $obstacles]]
    $obstacle setSpecial
    copy_wire $wire [odb::dbSWire_create $obstacle ROUTED]
    lappend obstacles $obstacle
  }
  $net clearGuides
  $wire detach
  lappend held [list $net $wire $guides]
}
puts "eco: [llength $held] nets held, [llength $obstacles] of them copied as obstacles"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1

# Held nets back, with their own wires and guides
foreach obstacle $obstacles {
  odb::dbNet_destroy $obstacle
}
foreach item $held {
  lassign $item net wire guides
  if {[$net getWire] ne "NULL"} {
    error "eco: the router wired held net [$net getName]"
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
}
if {![design_is_routed]} {
  error "eco: unrouted nets after the repair"
}
write_db $results/5_2_route.odb

# Slack after the repair
extract_and_read $results/5_4_eco.spef
puts [format "eco: after the repair setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
