# Clock delays on extracted parasitics

# Measure a clock's arrival at a pin at a corner, in ps
proc arrival_at {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at $name at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Insert a chain of delay cells ahead of a pin, each named from a counter, and return the first
proc delay_chain {iterm cell count prefix} {
  set first ""
  for {set k 0} {$k < $count} {incr k} {
    set buffer [buffer_ahead $iterm $cell ${prefix}_[incr ::clock_pads]]
    if {$first eq ""} {
      set first $buffer
    }
  }
  return $first
}

# Measure the delay of an inserted cell at a corner, in ps
# Only the cell's own arc is read, which the new wires barely load.
proc cell_delay {inst clock corner} {
  sta::worst_slack_cmd max
  return [expr {[arrival_at [$inst getName]/Y $clock $corner] - [arrival_at [$inst getName]/A $clock $corner]}]
}

# Aim the tester clock at each receive pin in shift, at every loaded corner
# In scan mode the core tree carries the tester clock, and the test input of each receive mux taps that tree, so the tester
# clock reaches each receive pin as core_clk reaches the mux's test input plus the mux and pin wire, timed here by the
# receive clock. The receive registers (the pin plus the partition's receive insertion at that corner) must lead the top's
# register mean by the lead at every corner, so that the MAC inputs meet hold in shift. Each pin is delayed by whole cells
# as far as every corner allows; a pin that comes later than the lead at some corner is reported and left. Every figure is
# taken before the first edit, because an edited net loses its extracted parasitics. Returns the number of cells inserted.
proc aim_receive_pins {lead cell prefix} {
  global partition_build corners
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set lags [dict create]
  foreach corner [dict keys $means] {
    set corner_name [expr {$corner in $corners ? $corner : [lindex $corners 0]}]
    set rx_insertion ""
    set channel [open $partition_build/ctb_port_$corner_name.insertion]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "rx_clk"} {
        set rx_insertion [lindex $line 1]
      }
    }
    close $channel
    if {$rx_insertion eq ""} {
      error "no rx_clk insertion at $corner_name in $partition_build"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    foreach link {0 1 2 3} {
      set mux [port_mux rx_clk$link]
      set pin [expr {[arrival_at [$mux getName]/B1 core_clk $corner] + [arrival_at u_port$link/rx_clk rx_clk$link $corner]
        - [arrival_at [$mux getName]/A1 rx_clk$link $corner]}]
      dict set lags $link $corner [expr {$pin + $rx_insertion - $mean}]
      puts [format "u_port%d/rx_clk at %.1f ps in shift at %s: receive registers %.1f ps from the register mean %.1f ps" \
        $link $pin $corner [dict get $lags $link $corner] $mean]
    }
  }

  # Read the cell's step at each corner from a probe cell ahead of the first mux, taken out again
  set mux [port_mux rx_clk0]
  $mux setDoNotTouch 0
  set input [$mux findITerm B1]
  set upstream [$input getNet]
  set probe [buffer_ahead $input $cell ${prefix}_step]
  set steps [dict create]
  foreach corner [dict keys $means] {
    dict set steps $corner [cell_delay $probe core_clk $corner]
    puts [format "%s delays the tester clock %.1f ps at %s" $cell [dict get $steps $corner] $corner]
  }
  set probe_net [[$probe findITerm Y] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $probe
  odb::dbNet_destroy $probe_net
  $mux setDoNotTouch 1

  # Delay each pin as far as every corner allows
  set inserted 0
  dict for {link entry} $lags {
    set count ""
    dict for {corner lag} $entry {
      set room [expr {int(floor((-$lead - $lag) / [dict get $steps $corner]))}]
      if {$room < 0} {
        puts [format "u_port%d/rx_clk: receive registers %.1f ps from the register mean at %s, later than the %.1f ps lead" \
          $link $lag $corner $lead]
      }
      set count [expr {$count eq "" ? $room : min($count, $room)}]
    }
    set count [expr {max(0, $count)}]
    set mux [port_mux rx_clk$link]
    $mux setDoNotTouch 0
    delay_chain [$mux findITerm B1] $cell $count $prefix
    $mux setDoNotTouch 1
    incr inserted $count
    set after [lmap {corner lag} $entry {format "%s %.1f" $corner [expr {$lag + $count * [dict get $steps $corner]}]}]
    puts "u_port$link/rx_clk delayed by $count cells: receive registers from the register mean, ps, [join $after {, }]"
  }
  return $inserted
}
