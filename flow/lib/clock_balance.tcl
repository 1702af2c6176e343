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
