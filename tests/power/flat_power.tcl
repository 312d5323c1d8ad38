# Power of the routed fabric, tiles flat, from a netlist simulation's activity

set corner $::env(POWER_CORNER)
set tile_netlist $::env(POWER_TILE_NETLIST)
set tile_spef $::env(POWER_TILE_SPEF)
set fabric_netlist $::env(POWER_FABRIC_NETLIST)
set fabric_spef $::env(POWER_FABRIC_SPEF)
set sdc $::env(POWER_SDC)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set least_annotated_pct 95.0

foreach file [list $tile_netlist $tile_spef $fabric_netlist $fabric_spef $sdc $vcd] {
  if {![file readable $file]} { error "flat power: $file is missing" }
}

# Cell libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libs {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
  }
}
if {[llength $libs] != 15} { error "flat power: expected 15 Liberty files at $corner, found [llength $libs]" }
foreach lib $libs { read_liberty $lib }

# Netlists and parasitics
read_verilog $tile_netlist
read_verilog $fabric_netlist
link_design twite_fabric
set tiles [get_cells -filter "ref_name == twite_tile" u_tile*]
if {[llength $tiles] != 8} { error "flat power: expected 8 tiles, found [llength $tiles]" }
read_spef $fabric_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Activity
read_vcd -scope $scope $vcd
report_activity_annotation
# A pin in a clock network takes the clock's own activity, and a pin held
# constant by the logic has none; both count as known
set annotated 0
set clock_pins 0
set unannotated 0
set unannotated_by_port {}
set listing [open $::env(POWER_UNANNOTATED) w]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {$origin in {clock constant}} {
      incr clock_pins
    } else {
      incr unannotated
      dict incr unannotated_by_port "[get_property $inst ref_name]/[get_property $pin lib_pin_name]"
      puts $listing [get_full_name $pin]
    }
  }
}
close $listing
set ports [lsort -stride 2 -index 1 -integer -decreasing $unannotated_by_port]
puts "flat power: unannotated pins by cell pin, ten most: [lrange $ports 0 19]"
set pins [expr {$annotated + $clock_pins + $unannotated}]
set annotated_pct [expr {100.0 * ($annotated + $clock_pins) / max(1, $pins)}]
puts [format "flat power: %d of %d connected cell pins from the simulation, %d clock or constant (%.1f%%)" \
  $annotated $pins $clock_pins $annotated_pct]

# Power by tile and for the top's own cells
report_power -digits 3
set scene [sta::cmd_scene]
set tile_mw {}
set total_mw 0.0
set top_mw 0.0
foreach tile $tiles { dict set tile_mw [get_full_name $tile] 0.0 }
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[$inst liberty_cell] eq "NULL"} continue
  set mw [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
  set total_mw [expr {$total_mw + $mw}]
  set owner [lindex [split [get_full_name $inst] /] 0]
  if {[dict exists $tile_mw $owner]} {
    dict set tile_mw $owner [expr {[dict get $tile_mw $owner] + $mw}]
  } else {
    set top_mw [expr {$top_mw + $mw}]
  }
}
dict for {tile mw} $tile_mw {
  puts [format "flat power: %s %.3f mW" $tile $mw]
}
puts [format "flat power: top's own cells %.3f mW" $top_mw]
puts [format "flat power: total %.3f mW at %s" $total_mw $corner]

if {$annotated_pct < $least_annotated_pct} {
  error [format "flat power: only %.1f%% of the pins have activity from %s" $annotated_pct $vcd]
}
puts "flat power: done"
