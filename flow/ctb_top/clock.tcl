# Top clock tree

set block_db [ord::get_db_block]
source flow/lib/clock_procs.tcl
source flow/lib/clock_balance.tcl
set dbu [$block_db getDefUnits]

# Hold the clock muxes beside their pins
# The tree builder moves a root mux to the middle of its loads, dont_touch or not, and core_clk then crossed 190 um of wire before it.
# Each mux is an LVT cell, because the top's share of the receive insertion (port, mux and partition pin) is 100 ps.
foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set mux [port_mux $port]
  $mux setPlacementStatus FIRM
  $mux setDoNotTouch 0
  $mux swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$mux getMaster] getName] _L]]
  $mux setDoNotTouch 1
  set inverter [$block_db findInst [string map {clock_mux clock_select_inv} [$mux getName]]]
  if {$inverter ne "NULL"} {
    $inverter setPlacementStatus FIRM
  }
}

# Find the root mux and the root clock gates
source flow/ctb_top/root_gates.tcl
set core_mux [port_mux core_clk]
set core_root_net [[$core_mux findITerm Y] getNet]
set root_gates [find_root_gates $core_root_net]
puts "core tree from [$core_mux getName], root gates [lmap gate $root_gates {$gate getName}]"

# Take the bank clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked far from the registers that launch into them.
set bank_clocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend bank_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "took [llength $bank_clocks] bank clock pins off the tree"

# Place a clock buffer at a point
proc place_buffer {master name input_net x y} {
  set block_db [ord::get_db_block]
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block_db ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus FIRM
  lappend ::trunk_cells $buffer
  return $buffer
}

# Run a buffered trunk to a point
proc place_trunk {name input_net from to} {
  global trunk_buffer trunk_step dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input_net
  for {set k 1} {$k <= $stages} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($stages)}]
    set buffer [place_buffer $trunk_buffer ${name}_$k $net $x $y]
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffer
}

set mux_location [$core_mux getLocation]
set ::trunk_cells {}

# Build the partition H-tree in the band
# Each partition adds its own insertion below its pin, so the pins are reached first and the top's registers later.
set partitions {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [[$inst findITerm core_clk] getBBox]
    lappend partitions [list $inst [$box xCenter] [expr {[$box yMax] + round($spine_offset * $dbu)}]]
  }
}
set partitions [lsort -integer -index 1 $partitions]
set partition_root [place_buffer $partition_root_buffer partition_clock_root $core_root_net {*}$mux_location]
set pin_y [lindex $partitions 0 2]
set middle [expr {([lindex $partitions 0 1] + [lindex $partitions end 1]) / 2}]
set trunk [place_trunk partition_clock_trunk [[$partition_root findITerm Y] getNet] $mux_location [list $middle $pin_y]]
set trunk_net [[$trunk findITerm Y] getNet]
foreach {first second} $partitions {
  set branch_x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set branch [place_buffer $trunk_buffer partition_clock_branch_$branch_x $trunk_net $branch_x $pin_y]
  foreach entry [list $first $second] {
    set iterm [[lindex $entry 0] findITerm core_clk]
    $iterm disconnect
    $iterm connect [[$branch findITerm Y] getNet]
  }
}
set partitions [lmap entry $partitions {lindex $entry 0}]

# Tap the partition trunk for the test input of each receive mux, beside the branch of its partition
# In scan mode the core tree carries the tester clock, and each receive mux passes its test input, so the receive and core
# trees of a partition share the trunk down to the band. Before, the tester clock reached the receive muxes by a trunk of its
# own from the scan_clk port: its long wires scale little between corners while the core tree's cells scale much, so receive
# registers aimed 20 ps ahead of the top's register mean at SS came 28 ps after it at FF, and the east partitions' receive
# registers 82 ps after their core registers (runs/, Shift window of the partition). On a shared trunk the two scale together
# and the timer credits the shared part. In functional mode each receive mux selects its own clock, and its test input is unused.
# One buffer beside the branch drives the wire down to the mux: a trunk of three buffers took 177 ps there at SS, and the
# receive registers then came up to 43 ps after the top's register mean.
foreach partition $partitions {
  if {![regexp $partition_pattern [$partition getName] -> link]} {
    error "[$partition getName] does not match $partition_pattern"
  }
  set mux [port_mux rx_clk$link]
  $mux setDoNotTouch 0
  set branch [net_driver [[$partition findITerm core_clk] getNet]]
  set tap [place_buffer $trunk_buffer scan_clock_tap_$link $trunk_net {*}[$branch getLocation]]
  set input [$mux findITerm B1]
  [$input getNet] setDoNotTouch 0
  $input disconnect
  $input connect [[$tap findITerm Y] getNet]
  $mux setDoNotTouch 1
}

set span_dbu [expr {round($clock_gate_span * $dbu)}]
set gates [lmap inst [$block_db getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates ? $inst : [continue]}
}]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set entries [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isInputSignal] ? [list $iterm {*}[[$iterm getInst] getLocation]] : [continue]}
  }]
  set part 0
  foreach part_entries [bisect $entries $clock_gate_fanout $span_dbu] {
    set group [lindex $part_entries 0]
    set members [lmap entry $group {lindex $entry 0}]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block_db [$gate getMaster] "[$gate getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block_db "[$gated_net getName]_copy$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr part

    # Place the copy at its flops
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    set count [llength $group]
    $copy swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $copy setPlacementStatus PLACED
  }
}
puts "split [llength $gates] clock gates with $copies copies"

# Group the ungated flops behind leaf buffers
# The buffer stands in for a gate copy, so that ungated and gated flops hang the same number of stages below the tree.
set groups 0
foreach branch_net [list $core_root_net {*}[lmap gate $root_gates {[$gate findITerm GCLK] getNet}]] {
  set entries {}
  foreach iterm [$branch_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend entries [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {![llength $entries]} {
    continue
  }
  foreach part_entries [bisect $entries $clock_gate_fanout $span_dbu] {
    set group [lindex $part_entries 0]
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $ungated_leaf_cell] clock_leaf_$groups]
    set leaf_net [odb::dbNet_create $block_db clock_leaf_${groups}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    incr groups
  }
}
puts "drove the ungated flops and latches by $groups leaf buffers"

# Put the register branch behind its own root buffer
set register_root [place_buffer $trunk_buffer register_clock_root $core_root_net {*}$mux_location]
set register_net [[$register_root findITerm Y] getNet]
foreach iterm [$core_root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $root_gates && $inst ne $partition_root && $inst ne $register_root} {
    $iterm disconnect
    $iterm connect $register_net
  }
}

# Keep the root gates beside the root mux
place_root_gates $mux_location

# Split the register loads into a west and an east group around two centres
# The register loads east of the west area (descriptor registers and chain-start latches by the partitions) get a trunk of their own, because the west tree reached them 100 ps late.
# Each load joins the nearer centre, because a frame tracker gate just east of the bank row's edge, sent to the east tree by position alone, was clocked 230 ps late.
# The split starts at the loads' median x, so that each group holds about half of them: the tree builder takes at most 15 sinks
# under each leaf of its H-tree, and in a wide group with most loads at one end it joins loads to a far leaf buffer (145 um
# away and 460 ps of slew at a leaf buffer input, from a split at the bank row's west edge that left 8 and 94 loads).
# The centres move until no load changes side, for at most 50 rounds.
set register_loads [lmap iterm [$register_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set load_xs [lsort -integer [lmap iterm $register_loads {lindex [[$iterm getInst] getLocation] 0}]]
set split_x [lindex $load_xs [expr {[llength $load_xs] / 2}]]
set sides [dict create]
foreach iterm $register_loads {
  dict set sides $iterm [expr {[lindex [[$iterm getInst] getLocation] 0] < $split_x ? "west" : "east"}]
}
for {set round 0} {$round < 50} {incr round} {
  set sums [dict create west {0 0 0} east {0 0 0}]
  dict for {iterm side} $sides {
    lassign [[$iterm getInst] getLocation] x y
    lassign [dict get $sums $side] sx sy count
    dict set sums $side [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set centres [dict create]
  dict for {side entry} $sums {
    lassign $entry sx sy count
    if {$count} {
      dict set centres $side [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  if {[dict size $centres] < 2} {
    break
  }
  set moved 0
  dict for {iterm side} $sides {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {centre point} $centres {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
    if {$best ne $side} {
      dict set sides $iterm $best
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
puts [format "register loads split from x %.1f um: %d west, %d east after %d rounds" [expr {$split_x / double($dbu)}] \
  [llength [lsearch -all [dict values $sides] west]] [llength [lsearch -all [dict values $sides] east]] $round]

# Put the east register loads behind a root buffer of their own
# The east trunk is two stages deeper than the west one, and with one delay for both its chain-start latches came 100 ps after the target.
set register_east_root [place_buffer $trunk_buffer register_east_clock_root $core_root_net {*}$mux_location]
set register_east_net [[$register_east_root findITerm Y] getNet]
dict for {iterm side} $sides {
  if {$side eq "east"} {
    $iterm disconnect
    $iterm connect $register_east_net
  }
}
dict set branch_roots register_east $register_east_root
dict set gated_branches $register_east_net register_east

# Run a trunk from each branch root to its loads
set tap_nets {}
set tap_loads {}
foreach {name branch_net side} [list register $register_net west register_east $register_east_net all {*}[clone_root_gates]] {
  set loads {}
  foreach iterm [$branch_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$side eq "all" || ([dict exists $sides $iterm] && [dict get $sides $iterm] eq $side)} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
  set driver [net_driver $branch_net]
  set tap [place_trunk ${name}_clock_trunk $branch_net [$driver getLocation] $centre]
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  lappend tap_loads {*}$loads
  puts [format "%s tree: %d loads from a trunk to %.1f %.1f" $name [llength $loads] \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}

# Build the trees below the taps
# Only the tap nets are listed, so the trunks stay as placed and each gate copy keeps its flops unbuffered.
# Long tree wires are repaired, because the sparse east register tree had 290 ps of wire in one net at global route.
# The builder clusters gate copies like macros, here at most 12 within 30 um, as in the partition.
# The receive muxes are free meanwhile, so that the repair can buffer the wire from each tap down to its mux (RSZ-3006 on a
# kept mux otherwise); they stay where they are placed.
foreach link {0 1 2 3} {
  [port_mux rx_clk$link] setDoNotTouch 0
}
clock_tree_synthesis -clk_nets [join $tap_nets " "] -root_buf [lindex $cts_buffers end] \
  -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size 12 -macro_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none
foreach link {0 1 2 3} {
  [port_mux rx_clk$link] setDoNotTouch 1
}

# Upsize the tree buffers that drive gate copies
# A BUFx8 took 53 ps into a cluster of 30 copies and its wire on the datapath branch, which sets the top's insertion.
set upsized 0
foreach inst [$block_db getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      incr upsized
      break
    }
  }
}
puts "upsized $upsized tree buffers that drive gate copies"

# Reconnect any tree load that the tree builder left without a net to the net of its nearest neighbour
# Gate copies of interleaved registers can sit on one point, and the builder dropped one such sink in each of two runs, leaving its flops unclocked.
set dropped 0
foreach iterm $tap_loads {
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set distance 0
  foreach other $tap_loads {
    if {[$other getNet] eq "NULL"} {
      continue
    }
    lassign [[$other getInst] getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $other
      set distance $d
    }
  }
  $iterm connect [$nearest getNet]
  incr dropped
  puts "reconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [[$nearest getNet] getName]"
}
puts "reconnected $dropped tree loads"

# Release the trunks to the legalizer
foreach inst $::trunk_cells {
  $inst setPlacementStatus PLACED
}

# Read the partition's own mean insertion at SS
# The views stage records the mean beside the Liberty view, which gives only the earliest and latest register.
set partition_insertion ""
set record $partition_build/ctb_port_SS.insertion
if {[file exists $record]} {
  set channel [open $record]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "core_clk"} {
      set partition_insertion [lindex $line 1]
    }
  }
  close $channel
}
if {$partition_insertion eq ""} {
  set channel [open $partition_build/ctb_port_SS.lib]
  set view [read $channel]
  close $channel
  regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> early
  regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> late
  set partition_insertion [expr {($early + $late) / 2.0}]
}
puts [format "partition core_clk insertion %.1f ps below its pin" $partition_insertion]

# Find the clock net one stage up
proc parent_net {net} {
  set inst [net_driver $net]
  if {$inst eq ""} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return [[$inst findITerm A] getNet]
  }
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  return ""
}

# Find the driver input of a leaf
proc leaf_driver {net} {
  set inst [net_driver $net]
  if {$inst eq ""} {
    return ""
  }
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [$inst findITerm $pin]
}

# Name the branch of a clock net
proc branch_of {net} {
  global register_net gated_branches
  for {set depth 0} {$depth < 40 && $net ne "" && $net ne "NULL"} {incr depth} {
    if {$net eq $register_net} {
      return register
    }
    if {[dict exists $gated_branches $net]} {
      return [dict get $gated_branches $net]
    }
    set net [parent_net $net]
  }
  return ""
}

# Update timing after clock edits
proc refresh_timing {} {
  read_sdc $::sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Measure each leaf at SS, in ps
proc leaf_arrivals {} {
  refresh_timing
  lassign [::clock_arrival::measure core_clk] name pins means
  set corner [lindex [dict keys $means] 0]
  set leaves [dict create]
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [expr {[dict get $corners $corner] * 1e12}]
  }
  set arrivals [dict create]
  dict for {net times} $leaves {
    dict set arrivals $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $arrivals
}

# Measure a pin at SS, in ps
proc pin_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict size $times]} {
    return ""
  }
  set clock [lindex [dict keys $times] 0]
  set corner [lindex [dict keys [dict get $times $clock]] 0]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Measure the partition pins and branch means
proc branch_means {} {
  global partitions
  set sums [dict create register {0.0 0}]
  foreach branch [dict keys $::branch_roots] {
    dict set sums $branch {0.0 0}
  }
  dict for {net entry} [leaf_arrivals] {
    lassign $entry arrival count
    set branch [branch_of $net]
    if {$branch ne ""} {
      lassign [dict get $sums $branch] sum total
      dict set sums $branch [list [expr {$sum + $arrival * $count}] [expr {$total + $count}]]
    }
  }
  set means [dict create]
  foreach partition $partitions {
    dict set means [$partition getName] [pin_arrival [$partition getName]/core_clk]
  }
  dict for {branch entry} $sums {
    lassign $entry sum total
    dict set means $branch [expr {$total ? $sum / $total : 0.0}]
  }
  return $means
}

# Delay the branches to the target
# The target is the latest partition pin plus the partition's own insertion, or the slower branch if that is later.
# Each gated chain goes ahead of its root gate or clone, which stays the first cell of its branch.
set_propagated_clock [all_clocks]
set branch_inputs [dict create register [$register_root findITerm A]]
dict for {branch root} $branch_roots {
  dict set branch_inputs $branch [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}
set means [branch_means]
set latest_pin [tcl::mathfunc::max {*}[lmap partition $partitions {dict get $means [$partition getName]}]]
set target [tcl::mathfunc::max [expr {$latest_pin + $partition_insertion}] {*}[lmap branch [dict keys $branch_inputs] {dict get $means $branch}]]
set delays 0
for {set pass 0} {$pass < 4} {incr pass} {
  puts [format "delay pass %d: partition pins %s ps, branches %s ps, target %.1f ps" $pass \
    [join [lmap partition $partitions {format %.1f [dict get $means [$partition getName]]}] ", "] \
    [join [lmap branch [dict keys $branch_inputs] {format "%s %.1f" $branch [dict get $means $branch]}] ", "] $target]
  set changed 0
  foreach partition $partitions {
    set count [expr {int(floor(($target - $partition_insertion - [dict get $means [$partition getName]]) / $delay_step))}]
    for {set k 0} {$k < $count} {incr k} {
      buffer_ahead [$partition findITerm core_clk] $delay_cell clock_delay_$delays
      incr delays
      incr changed
    }
  }
  foreach branch [dict keys $branch_inputs] {
    set count [expr {int(floor(($target - [dict get $means $branch]) / $delay_step))}]
    for {set k 0} {$k < $count} {incr k} {
      buffer_ahead [dict get $branch_inputs $branch] $delay_cell clock_delay_$delays
      incr delays
      incr changed
    }
    if {!$count && $target - [dict get $means $branch] > $trim_step * 0.6} {
      buffer_ahead [dict get $branch_inputs $branch] $trim_cell clock_delay_$delays
      incr delays
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  set means [branch_means]
}
puts "delayed the branches and partition pins with $delays buffers"

# Measure each bank's lead at SS, in ps
proc bank_leads {taps} {
  refresh_timing
  set leads [dict create]
  dict for {bank entry} $taps {
    set times [lmap flop [dict get $entry flops] {
      set time [pin_arrival $flop/CLK]
      expr {$time eq "" ? [continue] : $time}
    }]
    set pin_time [pin_arrival $bank/clk]
    if {![llength $times] || $pin_time eq ""} {
      puts "no clock arrival at $bank/clk or its launch registers"
      dict set leads $bank 0.0
      continue
    }
    dict set leads $bank [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_time}]
  }
  return $leads
}

# Pad the early leaves
# Each pass counts from fresh arrivals, because a buffer ahead of a gate copy lightens the net above it and speeds that net's other leaves.
# Late leaves stay as they are: moving their drivers up a stage loaded the stages above and made their other leaves late.
set pads 0
for {set pass 0} {$pass < 3} {incr pass} {
  set early 0
  dict for {net entry} [leaf_arrivals] {
    lassign $entry arrival count
    set input [leaf_driver $net]
    if {$input eq "" || [branch_of $net] eq ""} {
      continue
    }
    if {$arrival >= $target - $clock_balance_window} {
      continue
    }
    incr early
    set count [expr {max(1, int(($target - $arrival) / $trim_step))}]
    for {set k 0} {$k < $count} {incr k} {
      buffer_ahead $input $trim_cell clock_balance_$pads
      incr pads
    }
  }
  puts "balance pass $pass: $early early leaves"
  if {!$early} {
    break
  }
}
puts "balanced the leaves with $pads delay buffers"

# Tap the banks ahead of their launch registers
# Each bank clock pin leads the registers writing or reading it by 30 to 50 ps at SS, which eases its 50 ps hold time.
# The bank branch is built after the leaves are padded, because the pins follow the registers' final arrivals.
build_bank_branch
report_branches

# Aim the tester clock at each receive pin, at every corner
set ::clock_pads 0
refresh_timing
set shift_delays [aim_receive_pins $shift_receive_lead $delay_cell scan_clock_delay]
puts "delayed the tester clock to the receive muxes with $shift_delays buffers"

# Clock each chain-start lockup latch from the pin of the partition that launches into it
# Scan stitching clocks the latch from the partition's clock pin, but the tree builder hung it on a leaf of the top's register
# tree: chain 3's latch then opened 236 ps after the gated clock of its first top flop, and the half-cycle path from the latch
# missed setup by 39.1 ps at SS (runs/, Release build). On the partition pin's own net the latch opens with the launching tree
# and holds its data for half a cycle, as a lockup latch should, and the top flop then has more than half a cycle to capture.
set moved_latches 0
foreach inst [$block_db getInsts] {
  if {![regexp {^scan_lockup_(\d+)_start$} [$inst getName] -> chain]} {
    continue
  }
  set start [lindex $scan_chain_starts $chain]
  set partition [$block_db findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
  if {$partition eq "NULL"} {
    error "no partition for [$inst getName] at $start"
  }
  set pin_net [[$partition findITerm $scan_start_clock] getNet]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  if {$old_net eq $pin_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $pin_net
  incr moved_latches

  # Remove a leaf buffer that drove only this latch
  if {$old_net ne "NULL" && ![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [net_driver $old_net]
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}
puts "clocked $moved_latches chain-start latches from their partition pins"

# Leave the MAC inputs out of the hold repair that follows the tree
# Their budget counts from the mean arrival at the registers that capture them, which lie inside the partitions where that mean sees none, so here they count from the ideal receive clock and would take thousands of delay buffers. Flat timing times them against the partition's registers.
set_false_path -hold -from [get_ports {rx?_tvalid rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser}]
