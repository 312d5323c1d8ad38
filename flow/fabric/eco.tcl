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
extract_and_read $results/5_4_eco.spef

set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold is held to a floor above zero, since sign-off read fabric-route-3's
# hold 9.5 ps below the flow's own figure.
set hold_floor [expr {[info exists ::env(FABRIC_ECO_HOLD_FLOOR)] ? $::env(FABRIC_ECO_HOLD_FLOOR) : 5.0}]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: routed setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (floor %.1f ps)" \
  $setup_before [total_negative_slack -max] $hold_before $hold_floor]
if {$setup_before >= 0.0 && $hold_before >= $hold_floor} {
  puts "eco: nothing to repair, 5_2_route.odb left as it is"
  exit
}
file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb

# Pins and places of every net before the repair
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
set block [ord::get_db_block]
set before [net_keys $block]

# Repair on the extracted parasitics
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source flow/fabric/repair.tcl
repair_timing_helper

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
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up and routed again
set after [net_keys $block]
set rerouted 0
dict for {name key} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $key} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router restarts from its first pass on a routed database, so the ECO
# takes the same cap on passes as the fabric's routing.
set passes [expr {[info exists ::env(FABRIC_ECO_DRT_PASSES)] ? $::env(FABRIC_ECO_DRT_PASSES) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $results/maze_eco.log \
  -droute_end_iter [expr {$passes - 1}] -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets after the repair"
}
write_db $results/5_2_route.odb

# Slack after the repair
extract_and_read $results/5_4_eco.spef
puts [format "eco: after the repair setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
