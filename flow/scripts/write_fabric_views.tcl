# Views of the routed fabric for chip integration, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set views $::env(FABRIC_VIEWS_DIR)
set speed [dict get {WC SS BC FF TC TT} $::env(CORNER)]
read_db $results/6_final.odb
if {![file exists $results/6_final.spef]} { error "views: no $results/6_final.spef" }
read_spef $results/6_final.spef

# The make target sets FABRIC_PORT_DRIVERS = 0 for the SDC.
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name twite_fabric_$speed -cell_name twite_fabric $views/twite_fabric_$speed.lib
puts "views: $views/twite_fabric_$speed.lib"
if {$speed ne "SS"} exit

write_abstract_lef -bloat_occupied_layers $views/twite_fabric.lef
puts "views: $views/twite_fabric.lef"
