# Clock balance on the extracted tree

# Name the other flavor of a clock cell, or nothing
proc other_flavor {master_name} {
  if {[regexp {^(BUF|ICG|HB)\S*_ASAP7_75t_(R|L)$} $master_name -> kind flavor]} {
    return [regsub {_(R|L)$} $master_name [expr {$flavor eq "R" ? "_L" : "_R"}]]
  }
  return ""
}

# Find the clock input of a tree cell, or nothing at a mux or port
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# Find the clock output of a tree cell
proc tree_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Move a tree cell's registers towards a target, and return the estimated change at the cell, in ps
# A late cell of the regular flavor takes the low-threshold one, an early cell of the low threshold the regular one, each
# where the step brings its registers closer. With remove_delays, a late delay cell of the tree stage is taken out instead.
proc move_clock_cell {cell offset clock key remove_delays} {
  set cell_name [$cell getName]
  set output_pin [[tree_output $cell] getMTerm]
  set input_pin [[tree_input $cell] getMTerm]
  set delay [expr {[arrival_at $cell_name/[$output_pin getName] $clock $key] - [arrival_at $cell_name/[$input_pin getName] $clock $key]}]

  # Take out a late branch's delay cell
  if {$remove_delays && [string match clock_delay_* $cell_name] && $offset > 0.6 * $delay} {
    set input_net [[tree_input $cell] getNet]
    set output_net [[tree_output $cell] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input_net
      }
    }
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    dict incr ::clock_moves removed
    return [expr {-$delay}]
  }

  # Change the flavor
  set other [other_flavor [[$cell getMaster] getName]]
  if {$other eq ""} {
    return 0.0
  }
  set step [expr {[string match *_R [[$cell getMaster] getName]] ? -0.21 * $delay : 0.27 * $delay}]
  if {($step < 0 && $offset > -0.6 * $step) || ($step > 0 && $offset < -0.6 * $step)} {
    $cell swapMaster [[ord::get_db] findMaster $other]
    dict incr ::clock_moves [expr {$step < 0 ? "faster" : "slower"}]
    return $step
  }
  return 0.0
}

# Balance the top's registers on the extracted tree
# The tree stage balances on placement estimates, and routing moved whole branches by 40 to 90 ps (runs/, Top clock
# flavors). Each pass walks from every register up to the root and aims the registers below each tree cell at the mean
# of every core_clk register of the hierarchy, the partitions' registers counted at their pin plus the partition's mean
# insertion. A cell whose registers come late takes the low-threshold flavor, one whose registers come early the regular
# one, shallow cells first. Both flavors share one layout of pins, so no wire moves and the extracted parasitics stay
# valid. With remove_delays, a delay cell that the tree stage put ahead of a branch is taken out where the branch comes
# later than that cell's delay, and a leaf that is still more than 35 ps early gets one ahead of it; their nets
# are routed again in the round that follows. Cells above a partition pin, a receive mux or a kept cell are left
# alone, so that the partition pins and the tester clock keep their aim.
proc balance_clock_flavors {clock corner passes remove_delays} {
  global partition_build partition_master
  set block_db [ord::get_db_block]
  set pad_cell BUFx2_ASAP7_75t_R
  set pad_window 35.0
  set ::clock_flavor_pads 0
  set record [dict create]
  set channel [open $partition_build/ctb_port_$corner.insertion]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq $clock} {
      set record [list [lindex $line 1] [lindex $line 2]]
    }
  }
  close $channel
  if {![llength $record]} {
    error "no $clock insertion at $corner in $partition_build"
  }
  lassign $record partition_mean partition_count

  for {set pass 0} {$pass < $passes} {incr pass} {

    # Measure every register of the top
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure $clock] name pins means
    set key $corner
    if {![dict exists $means $key] && [dict size $means] == 1} {
      set key [lindex [dict keys $means] 0]
    }
    if {![dict exists $means $key]} {
      error "no $clock arrival at $corner"
    }
    set sums [dict create]
    set counts [dict create]
    set parents [dict create]
    set depths [dict create]
    set leaves [dict create]
    set total 0.0
    set earliest ""
    set latest ""
    dict for {pin corners} $pins {
      set arrival [expr {[dict get $corners $key] * 1e12}]
      set total [expr {$total + $arrival}]
      set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
      set iterm [sta::sta_to_db_pin $pin]
      set chain {}
      set inst [net_driver [$iterm getNet]]
      if {$inst ne ""} {
        dict set leaves $inst 1
      }
      while {$inst ne "" && [tree_input $inst] ne "" && [llength $chain] < 40} {
        lappend chain $inst
        set input_net [[tree_input $inst] getNet]
        set inst [expr {$input_net eq "NULL" ? "" : [net_driver $input_net]}]
      }
      set length [llength $chain]
      for {set k 0} {$k < $length} {incr k} {
        set cell [lindex $chain $k]
        dict incr counts $cell
        dict set sums $cell [expr {([dict exists $sums $cell] ? [dict get $sums $cell] : 0.0) + $arrival}]
        dict set depths $cell [expr {$length - 1 - $k}]
        if {$k + 1 < $length} {
          dict set parents $cell [lindex $chain [expr {$k + 1}]]
        }
      }
    }
    set register_count [dict size $pins]

    # Aim at the mean of the hierarchy
    set partition_sum 0.0
    set partitions 0
    set pin_arrivals [dict create]
    foreach inst [$block_db getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst findITerm $clock] ne "NULL"} {
        set pin_arrival [arrival_at [$inst getName]/$clock $clock $key]
        dict set pin_arrivals $inst $pin_arrival
        set partition_sum [expr {$partition_sum + ($pin_arrival + $partition_mean) * $partition_count}]
        incr partitions
      }
    }
    set target [expr {($total + $partition_sum) / ($register_count + $partitions * $partition_count)}]
    puts [format "clock balance pass %d at %s: %d top registers %.1f to %.1f ps, mean %.1f ps; target %.1f ps with %d partitions" \
      $pass $corner $register_count $earliest $latest [expr {$total / $register_count}] $target $partitions]

    # Keep the cells above a partition pin, a receive mux or a kept cell
    # The banks and the tree builder's load cells move with the registers around them.
    set kept [dict create]
    dict for {cell count} $counts {
      if {[$cell isDoNotTouch]} {
        dict set kept $cell 1
      }
      foreach load [[[tree_output $cell] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$master getName] eq $partition_master || [string match AO22* [$master getName]])} {
          dict set kept $cell 1
        }
      }
    }
    foreach cell [dict keys $kept] {
      while {[dict exists $parents $cell]} {
        set cell [dict get $parents $cell]
        dict set kept $cell 1
      }
    }

    # Move each cell's registers towards the target, shallow cells first
    set shifts [dict create]
    set ::clock_moves [dict create faster 0 slower 0 removed 0 padded 0]
    set order [lsort -integer -index 1 [lmap cell [dict keys $counts] {list $cell [dict get $depths $cell]}]]
    foreach entry $order {
      set cell [lindex $entry 0]
      if {[dict exists $kept $cell]} {
        continue
      }
      set above 0.0
      set parent $cell
      while {[dict exists $parents $parent]} {
        set parent [dict get $parents $parent]
        if {[dict exists $shifts $parent]} {
          set above [expr {$above + [dict get $shifts $parent]}]
        }
      }
      set offset [expr {[dict get $sums $cell] / [dict get $counts $cell] + $above - $target}]
      set step [move_clock_cell $cell $offset $clock $key $remove_delays]
      if {$step != 0.0} {
        dict set shifts $cell $step
        set offset [expr {$offset + $step}]
      }

      # Put a delay cell ahead of a leaf that the slower flavor left early
      if {$remove_delays && [dict exists $leaves $cell] && $offset < -$pad_window} {
        buffer_ahead [tree_input $cell] $pad_cell clock_flavor_pad_[incr ::clock_flavor_pads]
        dict incr ::clock_moves padded
      }
    }

    # Bring the partition pins together by the cells that each drives alone
    # The routed trunk put one pair of pins 30 ps after the other on the release 1.1 top, which the partitions' own
    # spread of 78 ps cannot take within 100 ps across the hierarchy. The cells above the tester clock taps stay.
    set owners [dict create]
    set clock_pins [lmap partition [dict keys $pin_arrivals] {$partition findITerm $clock}]
    foreach inst [$block_db getInsts] {
      if {[string match AO22* [[$inst getMaster] getName]]} {
        lappend clock_pins {*}[lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      }
    }
    foreach pin $clock_pins {
      set net [$pin getNet]
      set inst [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      while {$inst ne "" && [tree_input $inst] ne ""} {
        dict lappend owners $inst [$pin getInst]
        set inst [net_driver [[tree_input $inst] getNet]]
      }
    }
    set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pin_arrivals]] / [dict size $pin_arrivals]}]
    dict for {partition pin_arrival} $pin_arrivals {
      set offset [expr {$pin_arrival - $pin_mean}]
      set chain {}
      set inst [net_driver [[$partition findITerm $clock] getNet]]
      while {$inst ne "" && [tree_input $inst] ne "" && ![$inst isDoNotTouch] && [lsort -unique [dict get $owners $inst]] eq [list $partition]} {
        set chain [linsert $chain 0 $inst]
        set inst [net_driver [[tree_input $inst] getNet]]
      }
      set names {}
      foreach cell $chain {
        lappend names "[$cell getName] [[$cell getMaster] getName]"
        set offset [expr {$offset + [move_clock_cell $cell $offset $clock $key $remove_delays]}]
      }
      puts [format "clock balance pass %d: %s/%s at %.1f ps, %.1f ps from the pins' mean, by %s" $pass \
        [$partition getName] $clock $pin_arrival [expr {$pin_arrival - $pin_mean}] [join $names ", "]]
      if {$remove_delays && $offset < -$pad_window} {
        buffer_ahead [$partition findITerm $clock] $pad_cell clock_flavor_pad_[incr ::clock_flavor_pads]
        dict incr ::clock_moves padded
      }
    }
    dict with ::clock_moves {}
    puts "clock balance pass $pass: $faster cells to the low threshold, $slower to the regular one, $removed delay cells taken out, $padded leaves delayed"
    if {!$faster && !$slower && !$removed && !$padded} {
      break
    }
    if {$removed || $padded} {
      break
    }
  }
}
