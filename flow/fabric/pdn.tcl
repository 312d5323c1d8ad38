# Fabric grid: rails, M5 and M6 for the top's own cells, M7 on the tiles'
# M6 straps, M8 and M9 up to the bumps

source flow/scripts/fabric_geometry.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x [fabric::um [$core xMin]]
set core_y [fabric::um [$core yMin]]
set core_top [fabric::um [$core yMax]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

# M6 only between the bands, which stay free for the quadrant buses
set strap_pitch 4.32
set low $core_y
foreach band [concat [fabric::bands] [list [list $core_top $core_top]]] {
  lassign $band band_low band_high
  set straps [expr {int(($band_low - $low - 1.0) / $strap_pitch)}]
  if {$straps >= 1} {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
      -offset [expr {$low + 0.5 - $core_y}] -number_of_straps $straps
  }
  set low $band_high
}

# M7 crosses every M6 strap of the tiles, eighteen pairs to a tile column so
# that every tile sees the same straps. M8 spreads the bump current along the
# rows.
# Sign-off of fabric-route-4 read 1.809% of VDD drop at u_tile0 against the
# top's 1.76%. Its solver, run again with one group of layers at no
# resistance at a time, read 1.02% without M9 and V8, 0.93% without M8 and
# V7, 1.02% without M7 and V6, and 0.73% without M1 to M6 (the tiles' M6
# straps, along which the current ran between M7 crossings 10.3 um apart). So
# the drop is spread over every level, and every level above M6 is
# strengthened: twice the M7 straps (M7 carried 20 um of signal wire in
# fabric-route-4), M8 at 2.0 um on a 7.2 um pitch instead of 1.6 on 10.8, and
# M9 at 2.0 um instead of 1.6 (2.0 is the widest the technology allows).
lassign [fabric::tile_box [lindex [fabric::tiles] 0]] first_x
lassign [fabric::tile_box [lindex [fabric::tiles] 1]] second_x
set m7_pitch [expr {round(($second_x - $first_x) / 18 / 0.004) * 0.004}]
set m7_offset [expr {fmod($first_x + 1.0 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0

# A VDD and a VSS M9 strap run under every bump column, their centre lines
# 3 um either side of the bumps', so both lie under the pad.
set m9_width 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {6.0 - $m9_width}] \
  -pitch $fabric::bump_pitch -offset [expr {$fabric::bump_margin - 3.0 - $core_x}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and break the 45 nm cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the M9 spacing in the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps are the supply pins
# The halo is 0.1 um smaller than the rows' 1 um (MACRO_ROWS_HALO_X/Y), so the
# channels' M5 straps reach past the first rail beside a tile. With equal halos
# they ended 11 nm beyond that rail, which got no via stack: in fabric-route-3
# the VDD rail of the middle channel's lowest row was fed along M1 and M2 only,
# and sign-off read 4.03% of drop there (1% elsewhere).
define_pdn_grid -name tiles -macro -cells twite_tile -voltage_domains CORE -halo {0.9 0.9 0.9 0.9}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
