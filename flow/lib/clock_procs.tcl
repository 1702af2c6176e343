# Clock tree edits

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the kept clock mux behind a clock port
proc port_mux {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match AO22* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      return $inst
    }
  }
  error "no clock mux behind $port_name"
}

# Insert a buffer ahead of a pin
proc buffer_ahead {iterm master name} {
  set block_db [ord::get_db_block]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block_db ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
  } else {
    $buffer setLocation {*}[[$iterm getInst] getLocation]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the launch flop of a pin
proc launch_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Split a set of sinks in halves across its longer side until each part holds at most limit sinks within span
proc bisect {entries limit span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] == 1 || ([llength $entries] <= $limit && $width + $height <= $span)} {
    return [list [list $entries [expr {$width + $height}]]]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}
