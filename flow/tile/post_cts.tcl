# Port buffers on the scan inputs, port budgets from the built tree, then
# timing repair

# Scan inputs
# The chains are stitched after the port buffers went in, so each scan_in
# port drives the SI pin of its first flop directly. A buffer by the pin
# gives hold repair a cell to work from (on the bare port net it added
# buffers without gaining slack).
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [[[lindex $sinks 0] getInst] getMaster] eq $buffer_master} continue
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {[$core yMax] - 2 * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: scan_in\[$chain\] buffered by [$buffer getName]"
}

# Clock pin slew
# Registers that the tree builder left on upper-level nets go to a leaf, and
# leaves wider than 40 um get a second buffer (clock_sinks_to_leaves.tcl),
# before the chains are reordered by leaf.
source [file join [file dirname [info script]] .. scripts clock_sinks_to_leaves.tcl]
clock_sinks_to_leaves
split_wide_leaves 40

# Chains visit their flops leaf by leaf of the tree (scan_restitch.tcl), in
# the order of the old chain, or with SCAN_ORDER_BY_ARRIVAL from the latest
# leaf to the earliest by the clock arrivals of the built tree.
# The SDC is read again once the tree exists, so that at_mean_arrival sets
# every port delay against the mean clock arrival at the registers.
source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]
set ::clock_tree_built 1
if {$::env(SCAN_ORDER_BY_ARRIVAL)} {
  read_sdc $::env(TILE_SDC_FILE)
  estimate_parasitics -placement
  scan_restitch $::env(REPORTS_DIR)/4_scan_chains.txt arrival
} else {
  scan_restitch $::env(REPORTS_DIR)/4_scan_chains.txt
  read_sdc $::env(TILE_SDC_FILE)
}
estimate_parasitics -placement

source [file join [file dirname [info script]] repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
