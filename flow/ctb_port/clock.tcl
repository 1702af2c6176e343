# Partition clock trees

set block_db [ord::get_db_block]
source flow/lib/clock_procs.tcl

# Take the SRAM clock pins off the clock nets before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the registers that write and read them.
set ram_clocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ram_clocks [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
puts "took [llength $ram_clocks] SRAM clock pins off the trees"

# Find the centre of a set of sinks
proc centre {entries} {
  set x_sum 0
  set y_sum 0
  foreach entry $entries {
    incr x_sum [lindex $entry 1]
    incr y_sum [lindex $entry 2]
  }
  set count [expr {max(1, [llength $entries])}]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Pick the smallest cell whose load limit covers an estimated load in fF
proc size_for {load sizes} {
  foreach {limit name} $sizes {
    if {$load <= $limit} {
      return $name
    }
  }
  return [lindex $sizes end]
}

# Find the scan-enable net of a flop, if a buffer chain joins it to the scan_enable port
proc scan_enable_net {inst} {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_enable"} {
        return [$iterm getNet]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the root gates, whose gated net drives other gates or whose clock comes straight from a clock port
# A gate on the port's net that was split into copies at its flops hung 42 copies of the statistics read gate on the
# ungated tree, which then spread over the die and toggled at idle. As a root gate it sits at the pin with its own tree below.
set gates [lmap inst [$block_db getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set port_nets [lmap clock {rx_clk core_clk} {[$block_db findBTerm $clock] getNet}]
set root_gates {}
set leaf_gates {}
foreach gate $gates {
  set root [expr {[[$gate findITerm CLK] getNet] in $port_nets}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set root 1
    }
  }
  if {$root} {
    lappend root_gates $gate
  } else {
    lappend leaf_gates $gate
  }
}
puts "found [llength $root_gates] root gates: [lmap gate $root_gates {$gate getName}]"

# Split each leaf gate into copies that drive their flops directly
# A gate with a buffer below it cost one more stage on every gated flop, about 45 ps of the insertion at SS. Placement spreads a
# counter's 32 flops over the whole die in bit order, so each copy takes at most copy_fanout flops within copy_span um of
# half-perimeter, sits at their centre and is sized for its pins and wire. The copies are LVT for the same reason as the trees.
# The copies of a nested gate stay on its root gate's net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copy_fanout 16
set copy_span [expr {30 * $dbu}]
set gate_sizes {6 ICGx3_ASAP7_75t_L 10 ICGx4_ASAP7_75t_L 1e9 ICGx5_ASAP7_75t_L}
set copies 0
set enables_moved 0
foreach gate $leaf_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set entries [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isInputSignal] ? [list $iterm {*}[[$iterm getInst] getLocation]] : [continue]}
  }]
  if {![llength $entries]} {
    continue
  }
  set part 0
  foreach group [bisect $entries $copy_fanout $copy_span] {
    lassign $group members span
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block_db [$gate getMaster] "[$gate getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block_db "[$gated_net getName]_copy$part"]
      [$copy findITerm GCLK] connect $copy_net
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr part

    # Size the copy for its flops and wire and place it at their centre
    set load [expr {0.5 * [llength $members] + 0.19 * $span / $dbu * (0.6 + 0.2 * sqrt([llength $members]))}]
    $copy swapMaster [[ord::get_db] findMaster [size_for $load $gate_sizes]]
    $copy setLocation {*}[centre $members]
    $copy setPlacementStatus PLACED

    # Take the scan enable from one of the copy's own flops
    # The gate's scan-enable net was buffered for the gate before it was split, and copies hung on it far away saw 0.48 ns of slew.
    set local_enable ""
    foreach entry $members {
      if {$local_enable eq ""} {
        set local_enable [scan_enable_net [[lindex $entry 0] getInst]]
      }
    }
    if {$local_enable ne ""} {
      [$copy findITerm SE] disconnect
      [$copy findITerm SE] connect $local_enable
      incr enables_moved
    }
  }
}
puts "split [llength $leaf_gates] leaf gates into [expr {[llength $leaf_gates] + $copies}] copies"
puts "moved the scan enable of $enables_moved gates onto a flop's scan-enable net"

# Find where a net enters the die, or the location of its driver
proc entry_point {net} {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Move a point a given distance into the core, away from the nearest die edge
proc inside {point distance} {
  lassign $point x y
  set die [[ord::get_db_block] getDieArea]
  set x [expr {min(max($x, [$die xMin] + $distance), [$die xMax] - $distance)}]
  set y [expr {min(max($y, [$die yMin] + $distance), [$die yMax] - $distance)}]
  return [list $x $y]
}

# Move each root gate to the clock pin, at the root of its branch
# A root gate placed among its sinks put a whole trunk above it that toggles while the gate is closed. Beside the pin, only
# the pin's wire and the gate toggle at idle, and the tree builder grows the branch below the gate. The gates are locked
# while the tree is built, because the builder moves an unlocked driver to the centre of its sinks and leaves the pin's net
# unbuffered across the die.
set root_point_inset [expr {3 * $dbu}]
set ::branch_roots [dict create]
set branch_nets {}
foreach gate $root_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  $gate setLocation {*}[inside [entry_point [[$gate findITerm CLK] getNet]] $root_point_inset]
  $gate setPlacementStatus LOCKED
  dict set ::branch_roots [$gate getName] [$gate getName]
  lappend branch_nets [[$gate findITerm GCLK] getNet]
}

# Put the ungated sinks of each clock behind a root buffer of their own, beside the root gates
# The ungated branch is shallower than the gated ones, and its delay is added once ahead of this buffer.
foreach clock {rx_clk core_clk} {
  set port_net [[$block_db findBTerm $clock] getNet]
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_free_root_$clock]
  set free_net [odb::dbNet_create $block_db clock_free_$clock]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $free_net
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::branch_roots [[$iterm getInst] getName]] || [$iterm getInst] eq $buffer} {
      continue
    }
    $iterm disconnect
    $iterm connect $free_net
    incr moved
  }
  $buffer setLocation {*}[inside [entry_point $port_net] $root_point_inset]
  $buffer setPlacementStatus LOCKED
  dict set ::branch_roots [$buffer getName] $clock
  lappend branch_nets $free_net
  puts "moved $moved ungated sinks of $clock below [$buffer getName]"
}

# Build a tree below each root gate and each free root, with LVT buffers
# With RVT buffers the core trunk took 186 ps of the 312 ps mean insertion at SS, 40 to 55 ps a stage; LVT took 141 ps.
# Only the branch nets are listed, so each gated net keeps its copy as its only driver. The builder clusters the copies like
# macros, here at most 12 within 30 um. Clock wires are estimated on M5, and the trunks keep the default rule because repair
# after the tree fails on NDR nets.
set branch_sinks [dict create]
foreach net $branch_nets {
  dict set branch_sinks [$net getName] [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
clock_tree_synthesis -clk_nets [lmap net $branch_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size 12 -macro_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none

# Reconnect the sinks that the tree builder left without a clock
# The builder dropped the clock pin of two counter gate copies in a tree of 1,227 sinks. Each one is put on the net of the
# nearest sink of its own branch.
set reconnected 0
dict for {net_name sinks} $branch_sinks {
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    set nearest 1e12
    set nearest_net ""
    foreach other $sinks {
      if {[$other getNet] eq "NULL"} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_net [$other getNet]
      }
    }
    $sink connect $nearest_net
    puts "reconnected [[$sink getInst] getName]/[[$sink getMTerm] getName] to [$nearest_net getName]"
    incr reconnected
  }
}
puts "reconnected $reconnected sinks that the tree builder left without a clock"

# Clone each root gate for every further tree that the builder hung on it
# The builder grows one tree for the gate copies and one for the flops below a gate. Each further tree gets a clone of the
# gate beside it, so that every gate drives a single tree.
foreach gate $root_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set part 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr part
    if {$part == 1} {
      continue
    }
    set clone [odb::dbInst_create $block_db [$gate getMaster] "[$gate getName]_clone$part"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block_db "[$gated_net getName]_clone$part"]
    [$clone findITerm GCLK] connect $clone_net
    $iterm disconnect
    $iterm connect $clone_net
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    dict set ::branch_roots [$clone getName] [$gate getName]
  }
  puts "cloned [$gate getName] for [expr {max(1, $part)}] trees"
}

# Let each root gate, clone and free root drive the first level of its tree
# The builder puts a root buffer of its own below each of them, one stage more than the tree from a port had. A branch that
# clocks SRAM pins keeps it, because without it the write clocks led their launch registers by only 2 to 18 ps.
set ram_nets [lsort -unique [lmap entry $ram_clocks {[lindex $entry 2] getName}]]
set bypassed 0
dict for {root_name label} $::branch_roots {
  set root [$block_db findInst $root_name]
  $root setPlacementStatus PLACED
  set label_inst [$block_db findInst $label]
  if {$label_inst ne "NULL" && [[[$label_inst findITerm GCLK] getNet] getName] in $ram_nets} {
    continue
  }
  set root_net [[$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  incr bypassed
}
puts "took $bypassed root buffers of the builder out below the root gates and free roots"

# Upsize the tree buffers that drive gate copies
# The builder's BUFx8 took 45 ps into a cluster of copies and its wire, a BUFx12f 35 ps.
set upsized 0
foreach inst [$block_db getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set drives_gates 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_gates 1
    }
  }
  if {$drives_gates} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    incr upsized
  }
}
puts "upsized $upsized tree buffers that drive gate copies"

# Split each wide trunk net of the tree between clones of its buffer
# The builder hung 13 leaf buffers over 81 um on one statistics trunk buffer, and raising late leaves brought it to 27.
# Routed, its far leaves took their edge 31 ps after its near ones, which placement estimates had shown as 8 ps, and the
# flops below them were the partition's latest (283.8 ps at SS). A net with at least min_loads loads over more than span
# is cut into parts of at most fanout loads within span, and each part gets a clone of the buffer at its centre.
# Only trunks behind a clock gate are split. The five clones on the free core trunk, which toggles at idle, drew 45.5 uW
# a copy at TT in the idle run, which raised the chip's idle ratio from 14.6% to 15.2%.
proc behind_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc split_trunks {min_loads fanout span} {
  set block_db [ord::get_db_block]
  set split 0
  foreach inst [$block_db getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]] || ![behind_gate $inst]} {
      continue
    }
    set trunk [[$inst findITerm Y] getNet]
    set entries {}
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend entries [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $entries] < $min_loads} {
      continue
    }
    set parts [bisect $entries $fanout $span]
    if {[llength $parts] < 2} {
      continue
    }
    set part_number 0
    foreach part [lrange $parts 1 end] {
      incr part_number
      set group [lindex $part 0]
      set clone [odb::dbInst_create $block_db [$inst getMaster] "[$inst getName]_part$part_number"]
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      set clone_net [odb::dbNet_create $block_db "[$trunk getName]_part$part_number"]
      $clone_net setSigType CLOCK
      [$clone findITerm Y] connect $clone_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}[centre $group]
      $clone setPlacementStatus PLACED
    }
    $inst setLocation {*}[centre [lindex $parts 0 0]]
    puts "split [$trunk getName] ([llength $entries] loads) into [llength $parts] parts"
    incr split
  }
  puts "split $split wide trunk nets"
}

set trunk_fanout 16
set trunk_span [expr {50 * $dbu}]
split_trunks 8 $trunk_fanout $trunk_span

# Find the net one stage above a clock net, at the input of its buffer or gate
# Balancing climbs through buffers only, so a sink behind nested gates stays behind all of them. The SRAM tap search may
# cross the leaf gates, and no search climbs above the root of a branch.
proc parent_net {net {cross_gates 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::branch_roots [$inst getName]]} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [[$inst findITerm A] getNet]
    }
    if {[string match ICG* $master] && $cross_gates} {
      return [[$inst findITerm CLK] getNet]
    }
  }
  return ""
}

# Find the clone or free root at the top of the branch that holds a clock net
proc branch_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $::branch_roots [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Measure the mean arrival and the flop count of each clock leaf at the slow corner, in seconds
proc leaf_arrivals {clock} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [dict keys $means] 0]
  set leaves [dict create]
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [dict get $corners $corner]
  }
  set arrivals [dict create]
  dict for {net times} $leaves {
    dict set arrivals $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $arrivals
}

# Find the instance that drives a net
proc parent_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the buffer or gate that drives a clock leaf, and its clock input
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [$inst findITerm $pin]
    }
  }
  return ""
}

# Tell whether a clock net drives other clock cells besides its flops
proc mixed_net {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
      return 1
    }
  }
  return 0
}

# Clone the driver of each flop that lies far from its leaf
# The builder left the boundary register of the core reset 77 um from its leaf buffer, and its clock pin read 68.6 ps of
# slew at TT against the 60 ps limit. A clone of the leaf's driver beside the flop keeps the stage count, so the flop's
# arrival stays near its leaf's, and the balancing below counts it.
set cloned 0
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf [$clock_pin getNet]
  set driver [parent_driver $leaf]
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] && ![string match {ICG*} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_sink_reach * $dbu} {
    continue
  }
  set clone [odb::dbInst_create $block_db [$driver getMaster] "[$driver getName]_near$cloned"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block_db "[$leaf getName]_near$cloned"]
  [$clone findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] connect $clone_net
  $clock_pin disconnect
  $clock_pin connect $clone_net
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts "cloned [$driver getName] beside [$inst getName], [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] um from it"
  incr cloned
}
puts "cloned the leaf driver of $cloned far flops"

# Count the input pins on a clock net
proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Balance the leaves of each branch around the branch's mean arrival
# The builder balances the flops against the gate copies coarsely, leaving some leaves 80 ps early or late.
# A late leaf moves its driver one trunk stage up, at most twice, and an early one gets a buffer ahead of its driver in each pass.
# The window is 18 ps, because with 25 ps the routed core tree spread over 80.1 ps, at its limit.
set_propagated_clock [all_clocks]
set balance_window 18e-12
set balance_step 22e-12
set leaf_window 15e-12
set pads 0
set raised {}
foreach clock {rx_clk core_clk} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set inputs [dict create]
    set sums [dict create]
    set mixed {}
    set late_leaves {}
    dict for {net entry} [leaf_arrivals $clock] {
      lassign $entry arrival count
      set branch [branch_of $net]
      if {![dict exists $sums $branch]} {
        dict set sums $branch {0.0 0}
      }
      lassign [dict get $sums $branch] branch_sum branch_count
      dict set sums $branch [list [expr {$branch_sum + $arrival * $count}] [expr {$branch_count + $count}]]
      set input [leaf_driver $net]
      set driver [parent_driver $net]
      if {$input eq "" || [dict exists $::branch_roots [$driver getName]]} {
        continue
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend late_leaves [list $driver $arrival $branch]
      }
      if {[mixed_net $net]} {
        lappend mixed [list $net $arrival $branch]
        continue
      }
      if {![dict exists $inputs $input]} {
        dict set inputs $input [list 0.0 0 $branch]
      }
      lassign [dict get $inputs $input] input_sum input_count
      dict set inputs $input [list [expr {$input_sum + $arrival * $count}] [expr {$input_count + $count}] $branch]
    }
    set means [dict create]
    set flops 0
    dict for {branch entry} $sums {
      lassign $entry branch_sum branch_count
      dict set means $branch [expr {$branch_sum / $branch_count}]
      incr flops $branch_count
    }
    set leaves {}
    dict for {input entry} $inputs {
      lassign $entry input_sum input_count branch
      lappend leaves [list $input [expr {$input_sum / $input_count}] $branch]
    }
    set changed 0

    # Pad the early leaves first, since insert_buffer stops (EST-0104) once a raise has left parasitics stale
    foreach leaf $leaves {
      lassign $leaf input arrival branch
      set mean [dict get $means $branch]
      if {$arrival < $mean - $balance_window} {
        set count [expr {min(4, int(($mean - $arrival) / $balance_step))}]
        puts [format "pad %s by %d at %.1f ps" [[$input getInst] getName] $count [expr {$arrival * 1e12}]]
        for {set k 0} {$k < $count} {incr k} {
          set name clock_balance_$pads
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$input getNet] getName] \
            -load_pins [list "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
            -buffer_name $name -net_name ${name}_net
          incr pads
        }
        incr changed
      }
    }

    # Move the flops of an early trunk net behind a buffer of their own, since a pad ahead of its driver would delay the trunk below it
    foreach leaf $mixed {
      lassign $leaf net arrival branch
      set mean [dict get $means $branch]
      if {$arrival < $mean - $balance_window} {
        set pins [lmap iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          expr {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]
            ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        set name clock_balance_$pads
        puts [format "split %d flops off %s at %.1f ps" [llength $pins] [$net getName] [expr {$arrival * 1e12}]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [$net getName] -load_pins $pins -buffer_name $name -net_name ${name}_net
        incr pads
        incr changed
      }
    }

    # Upsize the gate copies of late leaves, whose trunk net as a whole may lie within the window
    set upsize {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    foreach leaf $late_leaves {
      lassign $leaf buffer arrival branch
      set mean [dict get $means $branch]
      set master [[$buffer getMaster] getName]
      if {$arrival > $mean + $leaf_window && [dict exists $upsize $master]} {
        $buffer swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
        incr changed
      }
    }

    # Raise the late leaves
    foreach leaf $leaves {
      lassign $leaf input arrival branch
      set mean [dict get $means $branch]
      if {$arrival > $mean + $balance_window && [llength [lsearch -all -exact $raised [[$input getInst] getName]]] < 2} {
        set parent [parent_net [$input getNet]]

        # Leave a late leaf where it is once the trunk above it carries trunk_fanout loads
        # Without the limit, four passes under OpenROAD 26Q2 raised 324 leaves, and one statistics trunk ended with 323
        # loads, which made it late in turn. Split into 34 buffers on one gate output of 100 fF, it took 683 ps of slew at
        # SS, and the core tree spread over 238.9 ps after the tree stage, against 40.8 ps with the limit (runs/, Partition
        # tree balance).
        if {$parent ne "" && $parent ne "NULL" && [clock_loads $parent] >= $trunk_fanout} {
          puts [format "keep %s at %.1f ps: %s has %d loads" [[$input getInst] getName] [expr {$arrival * 1e12}] [$parent getName] [clock_loads $parent]]
          continue
        }
        if {$parent ne "" && $parent ne "NULL"} {
          puts [format "raise %s at %.1f ps" [[$input getInst] getName] [expr {$arrival * 1e12}]]
          $input disconnect
          $input connect $parent
          lappend raised [[$input getInst] getName]
          incr changed
        }
      }
    }
    puts [format "balance %s pass %d: %d branches over %d flops, %d leaves changed" $clock $pass [dict size $means] $flops $changed]
    if {!$changed} {
      break
    }
  }
}
puts "balanced the trees with $pads buffers and [llength [lsort -unique $raised]] raised leaves"

# Split the wide trunk nets again, since raised leaves widen them
split_trunks $trunk_fanout $trunk_fanout $trunk_span

# Delay the early branches of each clock once, just ahead of their root
# Each branch is balanced within itself, so a branch that is early as a whole takes a chain of small buffers between the clock
# pin and its root gate or free root. The chain drives a single pin, so the ungated branch carries this one delay at idle
# instead of a pad on every leaf.
set branch_window 10e-12
set delay_step 18e-12
set repeat_cost 20e-12
set repeat_reach 80
set repeat_near 50
set delays 0
foreach clock {rx_clk core_clk} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set sums [dict create]
    dict for {net entry} [leaf_arrivals $clock] {
      lassign $entry arrival count
      set branch [branch_of $net]
      if {![dict exists $sums $branch]} {
        dict set sums $branch {0.0 0}
      }
      lassign [dict get $sums $branch] branch_sum branch_count
      dict set sums $branch [list [expr {$branch_sum + $arrival * $count}] [expr {$branch_count + $count}]]
    }
    set means [dict create]
    dict for {branch entry} $sums {
      lassign $entry branch_sum branch_count
      dict set means $branch [expr {$branch_sum / $branch_count}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {branch mean} $means {
      set count [expr {int(($latest - $mean) / $delay_step)}]
      puts [format "branch %s of %s: mean %.1f ps, %d flops" $branch $clock [expr {$mean * 1e12}] [lindex [dict get $sums $branch] 1]]
      if {$branch eq "" || $latest - $mean < $branch_window || $count < 1} {
        continue
      }
      set root [$block_db findInst $branch]

      # Repeat a far-reaching root gate net at the centre of its loads, where the branch has room for the stage
      # The statistics read gate sits at the clock pin on the north edge and drove twelve trunk buffers up to 105 um
      # south of it. Routed, the far ones took 343 ps of edge at SS against the 320 ps limit (runs/, Release 1.5 second
      # build). The buffer takes the place of delay buffers ahead of the gate, and later passes pad what is left.
      if {$pass == 0 && [string match ICG* [[$root getMaster] getName]] && $latest - $mean > $repeat_cost} {
        set root_net [[$root findITerm GCLK] getNet]
        set entries [lmap iterm [$root_net getITerms] {
          expr {[$iterm isInputSignal] ? [list $iterm {*}[[$iterm getInst] getLocation]] : [continue]}
        }]
        lassign [$root getLocation] root_x root_y
        set reach 0
        foreach entry $entries {
          set reach [expr {max($reach, abs([lindex $entry 1] - $root_x) + abs([lindex $entry 2] - $root_y))}]
        }
        set far {}
        foreach entry $entries {
          if {abs([lindex $entry 1] - $root_x) + abs([lindex $entry 2] - $root_y) > $repeat_near * $dbu} {
            lappend far $entry
          }
        }
        if {[llength $far] > 1 && $reach > $repeat_reach * $dbu} {
          set entries $far
          set repeater [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "${branch}_repeat"]
          set repeat_net [odb::dbNet_create $block_db "[$root_net getName]_repeat"]
          $repeat_net setSigType CLOCK
          [$repeater findITerm A] connect $root_net
          [$repeater findITerm Y] connect $repeat_net
          foreach entry $entries {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $repeat_net
          }
          $repeater setLocation {*}[centre $entries]
          $repeater setPlacementStatus PLACED
          puts [format "repeat %s at the centre of its %d far loads, up to %.1f um from the gate" [$root_net getName] \
            [llength $entries] [expr {double($reach) / $dbu}]]
          incr changed
          continue
        }
      }
      set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
      for {set k 0} {$k < $count} {incr k} {
        set upper_net [$input getNet]
        set delay [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_delay_$delays]
        set delay_net [odb::dbNet_create $block_db clock_delay_${delays}_net]
        [$delay findITerm A] connect $upper_net
        [$delay findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        $delay setLocation {*}[$root getLocation]
        $delay setPlacementStatus PLACED
        incr delays
      }
      puts [format "delay %s by %d buffers" $branch $count]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
}
puts "delayed the early branches with $delays buffers"

# Measure how far an SRAM clock pin runs ahead of its launch registers at the slow corner, in seconds
proc ram_lead {ram pin flops} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin_times [::clock_arrival::at_vertex [lindex [[sta::find_pin $ram/$pin] vertices] 0] rise]
  set clock [lindex [dict keys $pin_times] 0]
  set corner [lindex [dict keys [dict get $pin_times $clock]] 0]
  set sum 0.0
  foreach flop $flops {
    set flop_times [::clock_arrival::at_vertex [lindex [[sta::find_pin $flop/CLK] vertices] 0] rise]
    set sum [expr {$sum + [dict get $flop_times $clock $corner]}]
  }
  return [expr {$sum / [llength $flops] - [dict get $pin_times $clock $corner]}]
}

# Drive each SRAM clock pin by a buffer of its own, tapped from the trunk above its launch registers
# The SRAM then takes its edge 30 to 50 ps ahead of the registers that write or read it, which eases its 50 ps hold time.
# Each clock pin loads 25 fF, so a pin hung on a shared net would slow the registers beside it. The buffer is an LVT BUFx8,
# because a BUFx4 gave the pin 78 ps of slew at SS and, below the faster rx tree, led the write clocks by only 13 to 26 ps.
# Name the clock tree that holds a net: a root gate, or a port for the ungated tree
proc clock_label {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set root [branch_of $net]
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $::branch_roots [[$iterm getInst] getName]]} {
        return [dict get $::branch_roots [[$iterm getInst] getName]]
      }
    }
    return ""
  }
  return [dict get $::branch_roots $root]
}

set ram_side {wclk {wen_in waddr_in* wdata_in* wmask_in*} rclk {ren_in raddr_in*}}
set ::ram_taps {}
set index 0
foreach entry $ram_clocks {
  lassign $entry ram pin root_net
  set leaves [dict create]
  set flops {}
  foreach iterm [$ram getITerms] {
    set name [[$iterm getMTerm] getName]
    set side 0
    foreach pattern [dict get $ram_side $pin] {
      if {[string match $pattern $name]} {
        set side 1
      }
    }
    if {!$side} {
      continue
    }
    set flop [launch_flop $iterm]
    if {$flop eq ""} {
      continue
    }
    lappend flops [$flop getName]
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set flops [lsort -unique $flops]
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set tap [$block_db findNet $leaf_name]

  # Start from the nearest flop of the pin's own clock where the launch registers lie on another branch
  # The read clocks belong to the ungated core tree, while their launch registers sit behind the reader's root gate.
  set pin_clock [clock_label $root_net]
  if {[clock_label $tap] ne $pin_clock} {
    lassign [[$ram findITerm $pin] getAvgXY] found pin_x pin_y
    set nearest 1e12
    foreach inst [$block_db getInsts] {
      set clock_pin [$inst findITerm CLK]
      set master [[$inst getMaster] getName]
      if {$clock_pin eq "NULL" || [string match ICG* $master] || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest && [clock_label [$clock_pin getNet]] eq $pin_clock} {
        set nearest $distance
        set tap [$clock_pin getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ram_clock_buffer_$index]
  set buffer_input [$buffer findITerm A]
  set buffer_net [odb::dbNet_create $block_db ram_clock_buffer_${index}_net]
  [$buffer findITerm Y] connect $buffer_net
  [$ram findITerm $pin] connect $buffer_net
  set pin_box [[$ram findITerm $pin] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Leave the gated nets of leaf gates, whose enables are not the SRAM's
  set driver [parent_driver $tap]
  while {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && ![dict exists $::branch_roots [$driver getName]]} {
    set tap [parent_net $tap 1]
    set driver [parent_driver $tap]
  }

  # Climb the tree, short of its branch root, until the pin leads by 30 ps, then pad it back under 50 ps
  $buffer_input connect $tap
  set lead [ram_lead [$ram getName] $pin $flops]
  while {$lead < 30e-12} {
    set parent [parent_net $tap 1]
    if {$parent eq "" || $parent eq "NULL"} {
      break
    }

    if {[llength [$parent getBTerms]]} {
      break
    }
    set tap $parent

    # Pass over the balancing buffers, which are too weak for the SRAM branch, and over gated nets
    set driver [parent_driver $tap]
    if {[string match clock_balance_* [$driver getName]] || [string match clock_delay_* [$driver getName]]
      || [string match ICG* [[$driver getMaster] getName]]} {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $tap
    set lead [ram_lead [$ram getName] $pin $flops]
  }

  for {set pad 0} {$pad < 3 && $lead > 50e-12} {incr pad} {
    set padding [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ram_clock_pad_${index}_$pad]
    set padding_net [odb::dbNet_create $block_db ram_clock_pad_${index}_${pad}_net]
    [$padding findITerm A] connect [$buffer_input getNet]
    [$padding findITerm Y] connect $padding_net
    $buffer_input disconnect
    $buffer_input connect $padding_net
    $padding setLocation [$pin_box xMin] [$pin_box yMin]
    $padding setPlacementStatus PLACED
    set lead [ram_lead [$ram getName] $pin $flops]
  }
  lappend ::ram_taps [list [$ram getName] $pin $flops]
  puts [format "%s/%s from %s, %.1f ps ahead of %d launch registers" [$ram getName] $pin \
    [$tap getName] [expr {$lead * 1e12}] [llength $flops]]
  incr index
}

