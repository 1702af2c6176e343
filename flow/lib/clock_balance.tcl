# Clock balancing on global-route parasitics

# Measure the mean register arrival of each clock leaf net at a corner, in ps
# Hardened blocks, SRAMs and latches are left out, as in the skew targets.
proc leaf_means {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  dict for {pin times} $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "" || $db_pin eq "NULL" || ![dict exists $times $corner]} {
      continue
    }
    set master [[$db_pin getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    dict lappend leaves [$db_pin getNet] [expr {[dict get $times $corner] * 1e12}]
  }
  set result [dict create]
  dict for {net times} $leaves {
    dict set result $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $result
}

# Pad each leaf that comes more than window ps before the latest leaf, and return the number padded
# The delay cells go ahead of the leaf's driver, so its flops move together and the latest leaf sets the insertion.
proc pad_early_leaves {clock corner window cell step} {
  set means [leaf_means $clock $corner]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set floor [expr {$latest - $window}]
  set padded 0
  set cells 0
  dict for {net mean} $means {
    set driver [net_driver $net]
    if {$driver eq "" || $mean >= $floor - $step / 2} {
      continue
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
      continue
    }
    incr padded
    set count [expr {max(1, round(($floor - $mean) / $step))}]
    for {set k 0} {$k < $count} {incr k} {
      buffer_ahead $input $cell clock_leaf_pad_[incr ::leaf_pads]
      incr cells
    }
  }
  puts [format "%s at %s: %d leaves, latest %.1f ps, %d leaves before %.1f ps padded with %d cells" \
    $clock $corner [dict size $means] $latest $padded $floor $cells]
  return $padded
}

# Measure a clock's arrival at a pin at a corner, in ps
proc arrival_at {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at $name at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Delay the tester clock to each early receive pin of a partition, and return the number of delay cells added
# In shift each receive pin is aimed at the top's register mean less the partition's receive insertion and the lead. The
# functional mode selects the receive clocks, so the tester clock is timed by a probe clock on its port, and each pin's
# arrival in shift is the probe's arrival at the mux input plus the mux and pin wire, taken from the receive clock.
proc delay_receive_pins {corner rx_insertion lead cell step} {
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  lassign [::clock_arrival::measure core_clk] name pins means
  set core_mux [port_mux core_clk]
  set core_shift [expr {[arrival_at [$core_mux getName]/B1 scan_probe $corner] - [arrival_at [$core_mux getName]/A1 core_clk $corner]}]
  set target [expr {[dict get $means $corner] * 1e12 + $core_shift - $rx_insertion - $lead}]
  set cells 0
  foreach link {0 1 2 3} {
    set mux [port_mux rx_clk$link]
    set pin u_port$link/rx_clk
    set arrival [expr {[arrival_at [$mux getName]/B1 scan_probe $corner] + [arrival_at $pin rx_clk$link $corner]
      - [arrival_at [$mux getName]/A1 rx_clk$link $corner]}]
    set count [expr {max(0, int(floor(($target - $arrival) / $step)))}]
    puts [format "%s at %.1f ps in shift at %s, target %.1f ps, %d delay cells" $pin $arrival $corner $target $count]
    $mux setDoNotTouch 0
    for {set k 0} {$k < $count} {incr k} {
      buffer_ahead [$mux findITerm B1] $cell clock_scan_pad_[incr ::scan_pads]
      incr cells
    }
    $mux setDoNotTouch 1
  }
  delete_clock [get_clocks scan_probe]
  return $cells
}
