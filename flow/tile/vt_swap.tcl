# Setup repair by Vt alone, for the ECO on a routed database
#
# vt_swap_setup TARGET ROUNDS: while the worst setup slack is below TARGET
# (ps), every combinational cell on the failing paths (one path for each
# endpoint below TARGET) that is LVT or RVT takes its SLVT twin by
# swapMaster. The twins differ only in their implant layers, so pins, wires
# and placement stay. Registers, clock gates, delay cells and cells that drive
# a clock net are left alone. Each round prints what it did; the proc returns
# the number of cells swapped.

proc vt_swap_skip {master_name} {
  return [regexp {^(DFF|SDF|ICG|HB|DHL|DLL|ASYNC|TIE|FILLER|DECAP|TAP)} $master_name]
}

proc vt_swap_setup {target rounds} {
  set db [ord::get_db]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [worst_slack -max]
    if {$wns >= $target} break
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    set swapped 0
    set seen [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        # ports have no instance
        if {[catch {sta::sta_to_db_pin $pin} db_iterm] || $db_iterm eq "NULL" || $db_iterm eq ""} continue
        set inst [$db_iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$db_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} continue
        if {[vt_swap_skip $base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
      }
    }
    incr total $swapped
    puts [format "vt_swap: round %d, WNS %.1f ps on %d paths below %.1f ps, %d cells to SLVT" \
      $round $wns [llength $paths] $target $swapped]
    if {$swapped == 0} break
  }
  puts [format "vt_swap: %d cells to SLVT, setup WNS %.1f ps, TNS %.1f ps" \
    $total [worst_slack -max] [total_negative_slack -max]]
  return $total
}
