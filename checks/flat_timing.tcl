# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat timing $mode $corner"
set partitions {u_port0 u_port1 u_port2 u_port3}
set insertion_limit 595.0
set skew_limit 100.0
set failures {}

proc fail {reason} {
  global label
  puts "$label: $reason"
  puts "$label: FAIL"
  exit 1
}

proc judge {ok text} {
  global label failures
  if {$ok} {
    puts "$label: ok    $text"
  } else {
    puts "$label: over  $text"
    lappend failures $text
  }
}

# Check the inputs
if {$mode ni {func shift}} {
  fail "unknown mode $mode (func or shift)"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner (SS, TT or FF)"
}
set sdc constraints/ctb_top.$mode.sdc
if {![file exists $sdc]} {
  fail "$sdc is missing"
}
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)}]

# Read both levels, each partition's netlist and parasitics under its instance
set port_view ""
source checks/flat_levels.tcl

# Read the top's constraints for the mode with the tree built
set ::clock_tree_built 1
puts "$label: constraints $sdc"
read_sdc $sdc

# Free the scan enable in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which left about 9,300 endpoints behind the clock
# gates untimed in shift. Only the SE pins are then unconstrained, since the scan enable has no input delay.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}

# Bound each link's crossings inside its partition
# The partition's constraints bound every crossing between rx_clk and core_clk to one core period and drop its hold
# check, because each passes a synchronizer or is read behind one. The top's constraints see the partition as a
# timing model and carry no such bound, so it is set again here on each link's clock.
if {$mode eq "func"} {
  foreach link {0 1 2 3} {
    set rx [get_clocks rx_clk$link]
    set core [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from $rx -to $core
    set_max_delay 1000 -ignore_clock_latency -from $core -to $rx
    set_false_path -hold -from $rx -to $core
    set_false_path -hold -from $core -to $rx
  }
}

# Report setup and hold, with the path to the worst endpoint of each
# The path is found from the worst endpoint, because a group listing can leave out a max_delay path into a clock gate.
puts "$label: timing"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  judge [expr {$worst >= 0.0}] [format "%-8s WNS %9.1f ps  TNS %12.1f ps" $check $worst $total]
  set vertex [sta::worst_slack_vertex $side]
  if {$vertex eq "" || $vertex eq "NULL"} {
    continue
  }
  set endpoint [$vertex pin]
  set paths [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $side -to $endpoint] {
    list [get_property $path slack] $path
  }]]
  if {[llength $paths]} {
    lassign [lindex $paths 0] slack path
    puts [format "%s: worst %-5s path %s to %s, slack %.1f ps" $label $check \
      [get_full_name [get_property $path startpoint]] [get_full_name $endpoint] $slack]
  }
  report_checks -path_delay $side -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Report the MAC inputs on their own
# At the top, sign-off counts their budget from the ideal receive clock, since the registers that capture them lie inside the hardened partitions; only flat timing sees those registers.
set mac_inputs [get_ports {rx?_tvalid rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser}]
if {![llength $mac_inputs]} {
  fail "no MAC input ports found"
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -from $mac_inputs -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path from the MAC inputs"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%s: MAC inputs %-5s slack %.1f ps, %s to %s" $label $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Measure core_clk at every register of the top and of the partitions
# Arrivals are taken midway between early and late with the derates removed, because insertion and skew are nominal figures.
# Leave out the receive registers, which core_clk reaches through the test input of each receive clock mux (a tap of the
# core trunk): OpenSTA passes core_clk through the mux although scan_mode holds its select at the receive clock.
if {$mode eq "func"} {
  unset_timing_derate
  set by_level [dict create]
  set all_times {}
  set receive_pins [dict create]
  foreach pin [all_registers -clock [get_clocks rx_clk*] -edge_triggered -clock_pins] {
    dict set receive_pins [get_full_name $pin] 1
  }
  set left_out 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $receive_pins $pin_name]} {
      incr left_out
      continue
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $reference]} {
      continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL)} $reference] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "register clock pin $pin_name has no core_clk arrival"
    }
    set time [expr {($late + $early) / 2.0}]
    set level top
    regexp {^(u_port\d)/} $pin_name -> level
    dict lappend by_level $level $time
    lappend all_times $time
  }
  if {![llength $all_times]} {
    fail "core_clk reaches no register"
  }
  puts [format "%s: %d receive registers reached by core_clk through the receive clock muxes left out" $label $left_out]
  foreach level [concat top $partitions] {
    if {![dict exists $by_level $level]} {
      fail "core_clk reaches no register of $level"
    }
  }

  # Give each partition's core_clk pin its arrival, at the partition's first cells
  foreach instance $partitions {
    set times {}
    foreach load [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"] {
      set late [get_property $load arrival_max_rise]
      set early [get_property $load arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        lappend times [expr {($late + $early) / 2.0}]
      }
    }
    if {![llength $times]} {
      fail "$instance/core_clk has no arrival"
    }
    set pin_time [tcl::mathfunc::min {*}$times]
    set register_times [dict get $by_level $instance]
    set low [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]
    puts [format "%s: %-8s core_clk pin %6.1f ps, %5d registers %6.1f to %6.1f ps (mean %6.1f, %6.1f ps inside)" \
      $label $instance $pin_time [llength $register_times] $low $high $mean [expr {$mean - $pin_time}]]
  }
  set register_times [dict get $by_level top]
  puts [format "%s: %-8s %5d registers %6.1f to %6.1f ps (mean %6.1f)" $label top [llength $register_times] \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
    [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]]

  # Judge insertion and skew across the hierarchy
  set low [tcl::mathfunc::min {*}$all_times]
  set high [tcl::mathfunc::max {*}$all_times]
  set mean [expr {[tcl::mathop::+ {*}$all_times] / double([llength $all_times])}]
  judge [expr {$high <= $insertion_limit}] [format "core_clk %d registers  insertion mean %.1f max %.1f ps (at most %.0f)" \
    [llength $all_times] $mean $high $insertion_limit]
  judge [expr {$high - $low <= $skew_limit}] [format "core_clk %d registers  skew %.1f ps (at most %.0f)" \
    [llength $all_times] [expr {$high - $low}] $skew_limit]
}

# Give the verdict
# Estimated parasitics serve development only, so a session on them never passes.
if {$estimated} {
  puts "$label: the top's parasitics are estimated from placement, not extracted"
  lappend failures "estimated parasitics"
}
if {[llength $failures]} {
  puts "$label: [llength $failures] targets missed"
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
