# Endpoints that each fabric timing exception takes out of single-cycle timing, one mode a session

set mode $::env(EXCEPTION_MODE)
set run [expr {[info exists ::env(EXCEPTION_RUN)] ? $::env(EXCEPTION_RUN) : "build/signoff/fabric"}]

# Libraries, layout and parasitics are taken from the sign-off run's own timing
# script, so that the counts are of exactly the view it timed. Its SEQ
# libraries are not the platform's (the clock gates lose their when conditions).
set channel [open $run/timing/$mode/SS/sta.tcl]
set run_script [read $channel]
close $channel
foreach key {libs odb spef} {
  if {![regexp -line "^set ::so::$key (.*)\$" $run_script -> value]} { error "count exceptions: no $key in $run" }
  set $key [lmap {quoted path} [regexp -all -inline {"([^"]*)"} $value] { set path }]
}

# Design
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# Constraints, read as the sign-off run reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
  set ::$name $value
  set ::env($name) $value
}
source flow/constraints/fabric_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# An SDC that asks for clock arrivals leaves each net's reduced model behind,
# which its later set_load does not reach. Reading the parasitics again clears it.
read_parasitics $spef

# Exceptions of the mode, on the sets that the SDC leaves in globals
set exceptions [list \
  scan_en      [list -from [get_ports scan_en]] \
  quadrant_id  [list -from [get_ports {quadrant_id[*]}]] \
  async_resets [list -from $async_resets] \
  peer_reset   [list -to $peer_reset_sync] \
  count_sync   [list -to $count_sync] \
  phase_sync   [list -to $phase_sync] \
  fifo_words   [list -from $fifo_words -to $fifo_readers]]
if {$mode ne "func"} { set exceptions [dict remove $exceptions scan_en quadrant_id] }

# Names that each exception starts from or ends at
set matches {}
dict for {name filter} $exceptions {
  foreach {option objects} $filter {
    foreach object $objects { dict set matches $option [get_full_name $object] $name 1 }
  }
}

proc label {object} { expr {$object in {NULL {}} ? "-" : [get_full_name $object]} }

# The exceptions that take a path, by its start and end pins
proc owner {start end} {
  global matches exceptions
  set taken {-from {} -to {}}
  foreach {option pin} [list -from $start -to $end] {
    foreach key [list [get_full_name $pin] [label [$pin instance]]] {
      if {[dict exists $matches $option $key]} {
        dict set taken $option [dict merge [dict get $taken $option] [dict get $matches $option $key]]
      }
    }
  }
  set found {}
  dict for {name filter} $exceptions {
    set whole 1
    foreach option {-from -to} {
      if {[dict exists $filter $option] && ![dict exists $taken $option $name]} { set whole 0 }
    }
    if {$whole} { lappend found $name }
  }
  if {![llength $found]} { return other }
  join $found +
}

# Every endpoint with its worst end (slack, start, launch clock, capture
# clock, the exception that bounds it or - for none) and whether it has any
# end that no exception bounds. A max delay with -ignore_clock_latency is a
# path group of its own, so an endpoint with both kinds of path comes up once
# in each group.
proc census {side} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set start [get_property $end startpoint]
    set bounded [$end is_path_delay]
    set row [list [$end slack] [label $start] [label [get_property $end startpoint_clock]] [label [$end target_clk]] \
      [expr {$bounded ? [owner $start [$end pin]] : "-"}]]
    set ordinary [expr {!$bounded}]
    if {[dict exists $found $pin]} {
      set known [dict get $found $pin]
      if {[lindex $known end]} { set ordinary 1 }
      if {[lindex $known 0] <= [lindex $row 0]} { set row [lrange $known 0 end-1] }
    }
    dict set found $pin [list {*}$row $ordinary]
  }
  return $found
}

# Endpoints by the exception on their worst end, and by the one on all their ends
proc tally {found} {
  set worst {}
  set whole {}
  dict for {pin row} $found {
    lassign $row slack start launch capture bound ordinary
    dict incr worst $bound
    if {!$ordinary} { dict incr whole $bound }
  }
  list $worst $whole
}

proc count {counts name} { expr {[dict exists $counts $name] ? [dict get $counts $name] : 0} }
proc bounded {counts} { tcl::mathop::+ 0 {*}[lmap {name value} $counts { expr {$name eq "-" ? 0 : $value} }] }

# Baseline, every exception in place
set setup [census max]
set hold [census min]
lassign [tally $setup] worst whole
puts [format "count %s: %d setup endpoints, %d with a bounded worst end, %d bounded on every end, %d hold endpoints" \
  $mode [dict size $setup] [bounded $worst] [bounded $whole] [dict size $hold]]
foreach {name value} $worst { puts "count $mode worst $name: $value" }
foreach {name value} $whole { puts "count $mode whole $name: $value" }

# Each exception taken out in turn. Without its max delay, its paths fall back
# to single-cycle timing between their clocks. Without its hold false path,
# the endpoints that it left with no hold check come back.
dict for {name filter} $exceptions {
  unset_path_exceptions -setup {*}$filter
  lassign [tally [census max]] worst_without whole_without
  set_max_delay 1000 -ignore_clock_latency {*}$filter

  unset_path_exceptions -hold {*}$filter
  set hold_without [census min]
  set_false_path -hold {*}$filter
  set lost {}
  dict for {pin row} $hold_without {
    if {![dict exists $hold $pin]} { lappend lost "[lindex $row 1] -> $pin ([lindex $row 2] to [lindex $row 3])" }
  }

  puts [format "exception %s %s: worst end %d (%d fall back without it), every end %d (%d fall back without it), hold checks lost %d" \
    $mode $name [count $worst $name] [expr {[bounded $worst] - [bounded $worst_without]}] \
    [count $whole $name] [expr {[bounded $whole] - [bounded $whole_without]}] [llength $lost]]
  foreach example [lrange $lost 0 4] { puts "  hold lost: $example" }
}
foreach after [tally [census max]] before [tally $setup] {
  if {[lsort -stride 2 $after] ne [lsort -stride 2 $before]} { error "count exceptions: the exceptions were not put back as the SDC had them" }
}

# Clocks on both ends of every path that an exception bounds, with the
# register and port pins it ends at. A path whose start and end share a
# clock is no crossing.
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] { dict set domain [get_full_name $cell] [get_name $clock] }
}
dict for {name filter} $exceptions {
  set pairs {}
  foreach clock [all_clocks] {
    set launch [get_name $clock]
    if {[dict exists $filter -from] && [llength [get_ports -quiet [get_full_name [lindex [dict get $filter -from] 0]]]]} {
      if {$clock ne [lindex [all_clocks] 0]} continue
      set restricted $filter
    } elseif {[dict exists $filter -from]} {
      set cells [lmap cell [dict get $filter -from] {
        set key [get_full_name $cell]
        if {![dict exists $domain $key] || [dict get $domain $key] ne $launch} continue
        set cell
      }]
      if {![llength $cells]} continue
      set restricted [dict replace $filter -from $cells]
    } else {
      set restricted [dict replace $filter -from $clock]
    }
    foreach end [sta::find_timing_paths -path_delay max {*}$restricted -group_path_count 100000000 -endpoint_path_count 1] {
      set pair "[label [get_property $end startpoint_clock]] to [label [$end target_clk]]"
      set pin [get_full_name [$end pin]]
      set kind [expr {[[$end pin] is_top_level_port] ? "port" : [lindex [split $pin /] end]}]
      dict lappend pairs $pair $kind "[label [get_property $end startpoint]] -> $pin"
    }
  }
  dict for {pair found} $pairs {
    set kinds {}
    foreach {kind path} $found { dict incr kinds $kind }
    puts "bounded $mode $name $pair: [expr {[llength $found] / 2}] endpoints ([join [lmap {kind number} $kinds { list $kind $number }] {, }])"
    foreach {kind path} [lrange $found 0 5] { puts "  $path" }
  }
}

# Case analysis in shift, each constant taken off in turn
if {$mode eq "shift"} {
  foreach port {rst_n link_rst_n} {
    unset_case_analysis [get_ports $port]
    set setup_without [census max]
    set hold_without [census min]
    set_case_analysis 1 [get_ports $port]
    set added [lmap pin [dict keys $setup_without] { if {[dict exists $setup $pin]} continue; set pin }]
    set kinds {}
    foreach pin $added { dict incr kinds [lindex [split $pin /] end] }
    puts [format "case %s %s: %d setup endpoints (%d more without it: %s), %d hold endpoints (%d more)" \
      $mode $port [dict size $setup] [llength $added] $kinds [dict size $hold] [expr {[dict size $hold_without] - [dict size $hold]}]]
  }
}
