# The fabric's SDC as sign-off reads it, written out for flat timing
#
# The port budgets count from the mean clock arrival at the fabric's own
# registers. In a flat session at_mean_arrival would take the mean over the
# tiles' registers too, which at SS lies about 30 ps later, so flat timing
# reads the SDC here with the tiles as their Liberty views, as sign-off does,
# and takes it over as write_sdc gives it, with the reference pins resolved.

set corner $::env(FLAT_CORNER)
set lib_corner [dict get {SS SS FF FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libs {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release]
  }
}
if {[llength $libs] != 15} { error "flat port SDC: expected 15 Liberty files at $corner, found [llength $libs]" }
foreach lib [list {*}$libs $::env(FLAT_TILE_LIB)] {
  if {![file readable $lib]} { error "flat port SDC: $lib is missing" }
  read_liberty $lib
}

read_verilog $::env(FLAT_FABRIC_NETLIST)
link_design twite_fabric
read_spef $::env(FLAT_FABRIC_SPEF)

set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLAT_WRITTEN_SDC)
puts "flat port SDC: $::env(FLAT_SDC) at $corner, $::env(FLAT_MODE), written to $::env(FLAT_WRITTEN_SDC)"
