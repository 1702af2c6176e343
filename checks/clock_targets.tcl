# Clock insertion, skew and slew

set block $::env(BLOCK)
set mode $::env(CLOCK_MODE)
set corner $::env(CORNERS)
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/$block"}]
set label "clock targets $mode $corner"
set skew_limit 80.0
set hierarchy_skew_limit 100.0
set failures {}

proc fail {reason} {
  global label block
  puts "$label: $reason"
  puts "$label $block: FAIL"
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

if {$mode ni {func shift hierarchy}} {
  fail "unknown mode $mode (func, shift or hierarchy)"
}
if {[llength $corner] != 1} {
  fail "one corner per session, got '$corner'"
}
if {$mode eq "hierarchy" && $block ne "ctb_top"} {
  fail "the hierarchy mode reads the top"
}

# Take the named database, or the latest stage with a clock tree
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
  if {![file exists $database]} {
    fail "$database is missing"
  }
} else {
  set database ""
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists build/$block/$stage.odb]} {
      set database build/$block/$stage.odb
      break
    }
  }
  if {$database eq "" && $mode eq "hierarchy"} {
    fail "no clock tree at the top (no 4_cts, 5_route or 6_final database in build/ctb_top)"
  }
  if {$database eq ""} {
    fail "no clock tree at $block (no 4_cts, 5_route or 6_final database in build/$block)"
  }
}
set db_stage [file rootname [file tail $database]]

# Read the database, then the Liberty of its threshold voltages at one corner
puts "$label: reading $database"
read_db $database
set vt_list RVT
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor] && "${flavor}VT" ni $vt_list} {
    lappend vt_list ${flavor}VT
  }
}
set ::env(STAGE) checks
set ::env(BUILD) $out
set ::env(ASAP7_USE_VT) $vt_list
source flow/lib/common.tcl
source flow/$block/setup.tcl
if {$block eq "ctb_top" && ![file exists build/ctb_port/ctb_port_$corner.lib]} {
  fail "no timing view build/ctb_port/ctb_port_$corner.lib of the partition"
}
set_rc
set block_db [ord::get_db_block]

# Annotate parasitics, extracted where the layout is routed
# A routed database without a SPEF is extracted here; one with a tree only is estimated from placement.
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
} elseif {[string match 6_* $db_stage]} {
  set words [dict get {SS {ss slow} FF {ff fast} TT {tt typ}} $corner]
  foreach candidate [lsort [glob -nocomplain build/signoff/$block/parasitics/*.spef]] {
    foreach word $words {
      if {$spef eq "" && [string match -nocase *$word* [file tail $candidate]]} {
        set spef $candidate
      }
    }
  }
  if {$spef eq "" && [file exists build/$block/6_final.spef]} {
    set spef build/$block/6_final.spef
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
  puts "$label: parasitics from $spef"
  read_spef $spef
} elseif {[string match 5_* $db_stage] || [string match 6_* $db_stage]} {
  puts "$label: parasitics extracted in this session from the routed $db_stage (no SPEF found)"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  puts "$label: parasitics estimated from placement ($db_stage), not extracted"
  estimate_parasitics -placement
}

# Read the mode's constraints with the tree built
set sdc_files [list [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]]
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc_files $::env(CLOCK_SDC)
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "$label: constraints $sdc"
  read_sdc $sdc
}

# Measure nominal arrivals
# Derates are removed because insertion and skew are nominal figures, and the scan enable is freed in shift
# because OpenSTA passes no clock edge through an ICG whose SE is held at 1.
unset_timing_derate
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}

# Walk each clock's tree from its source ports
# A tree is named after the port that it hangs from, or behind a clock mux after the port on the mux's functional input.
proc port_of_net {net} {
  set bterms [$net getBTerms]
  return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
}

proc walk_tree {port_name} {
  global block_db tree_pins registers latches macros partition_pins other_sinks mode
  set bterm [$block_db findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return
  }
  lappend tree_pins $port_name
  set queue [list [list [$bterm getNet] $port_name 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net tree inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        if {$cell eq "ctb_port"} {
          lappend partition_pins [list $pin_name $tree $inversions]
        } else {
          lappend macros [list $pin_name $tree $inversions]
        }
        lappend tree_pins $pin_name
        continue
      }
      set next_tree $tree
      set next_inversions $inversions
      if {[string match *clock_mux [$inst getName]]} {
        # Outside shift a clock mux passes only its functional input: the test input of a receive mux taps the core tree
        if {$mode ne "shift" && [[$iterm getMTerm] getName] ne "A1"} {
          continue
        }
        set functional [port_of_net [[$inst findITerm A1] getNet]]
        set next_tree [expr {$functional ne "" ? $functional : [$inst getName]}]
      } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
        incr next_inversions
      } elseif {![string match BUF* $cell] && ![string match HB* $cell] && ![string match ICG* $cell]} {
        if {[string match DFF* $cell] || [string match SDF* $cell]} {
          lappend registers [list $pin_name $tree $inversions]
        } elseif {[string match DLL* $cell] || [string match DHL* $cell]} {
          lappend latches [list $pin_name $tree $inversions]
        } else {
          lappend other_sinks [list $pin_name $tree $inversions]
        }
        lappend tree_pins $pin_name
        continue
      }
      lappend tree_pins $pin_name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend queue [list [$output getNet] $next_tree $next_inversions]
        }
      }
    }
  }
}

# Give the clock arrival at a pin midway between early and late, from the source edge that reaches it
proc arrival {pin_name clock_name inversions} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set source_edge [sta::time_sta_ui [[sta::find_clock $clock_name] time $edge]]
  return [expr {($late + $early) / 2.0 - $source_edge}]
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $mean $high]
}

# Insertion limits by level and clock, in ps
# The rx trees are shared 100 ps to the top and 250 ps to the partition, core_clk 320 ps to the partition pin and 275 ps inside,
# where the partition's share holds its root gate stage.
set register_limits [expr {$block eq "ctb_port" ? {rx_clk 250 core_clk 275} : {rx_clk* 100 core_clk 595}}]
set pin_limits {rx_clk 100 core_clk 320}

proc limit_for {limits name} {
  dict for {pattern value} $limits {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

# Measure each clock of the mode
set clock_figures [dict create]
set partition_arrivals [dict create]
set all_tree_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set tree_pins {}
  set registers {}
  set latches {}
  set macros {}
  set partition_pins {}
  set other_sinks {}
  foreach source [get_property $clock sources] {
    walk_tree [get_full_name $source]
  }
  lappend all_tree_pins {*}$tree_pins
  puts [format "%s: %s reaches %d registers, %d latches, %d macro pins, %d partition pins and %d other cells over %d tree pins" \
    $label $clock_name [llength $registers] [llength $latches] [llength $macros] [llength $partition_pins] \
    [llength $other_sinks] [llength $tree_pins]]
  foreach sink $other_sinks {
    puts "$label: note  $clock_name also reaches [lindex $sink 0]"
  }

  # Gather register arrivals by tree
  set by_tree [dict create]
  set missing 0
  foreach register $registers {
    lassign $register pin_name tree inversions
    set time [arrival $pin_name $clock_name $inversions]
    if {$time eq ""} {
      incr missing
      continue
    }
    dict lappend by_tree $tree $time
  }
  if {$missing} {
    fail "$missing registers on $clock_name have no clock arrival"
  }

  # Judge skew per tree and insertion per clock
  # In shift the tester clock drives every tree, and lockup latches cover the crossings, so skew is judged within each tree.
  set all_times {}
  set tree_means [dict create]
  dict for {tree times} $by_tree {
    lappend all_times {*}$times
    lassign [summary $times] low mean high
    dict set tree_means $tree $mean
    set skew [expr {$high - $low}]
    set domain [expr {$mode eq "shift" ? "$clock_name tree $tree" : $clock_name}]
    judge [expr {$skew <= $skew_limit}] [format "%-24s %5d registers  insertion mean %6.1f max %6.1f ps  skew %5.1f ps (at most %.0f)" \
      $domain [llength $times] $mean $high $skew $skew_limit]
  }
  if {[llength $all_times]} {
    lassign [summary $all_times] low mean high
    dict set clock_figures $clock_name [list $low $mean $high [llength $all_times]]
    set limit [limit_for $register_limits $clock_name]
    if {$mode eq "shift"} {
      puts [format "%s: note  %s over all trees: insertion mean %.1f max %.1f ps, spread %.1f ps (insertion is judged in func)" \
        $label $clock_name $mean $high [expr {$high - $low}]]
    } elseif {$limit ne ""} {
      judge [expr {$high <= $limit}] [format "%-24s insertion max %6.1f ps at the registers (at most %s)" $clock_name $high $limit]
    } else {
      fail "no insertion limit for $clock_name"
    }
  }

  # Compare the macro clock pins with the registers
  foreach macro $macros {
    lassign $macro pin_name tree inversions
    set time [arrival $pin_name $clock_name $inversions]
    if {$time ne "" && [dict exists $tree_means $tree]} {
      set lead [expr {[dict get $tree_means $tree] - $time}]
      puts [format "%s: note  %s %s at %.1f ps, %.1f ps %s its tree's register mean" $label $clock_name $pin_name $time \
        [expr {abs($lead)}] [expr {$lead >= 0 ? "before" : "after"}]]
    }
  }

  # Judge the top's share at each partition pin
  foreach entry $partition_pins {
    lassign $entry pin_name tree inversions
    set time [arrival $pin_name $clock_name $inversions]
    if {$time eq ""} {
      fail "partition pin $pin_name has no clock arrival"
    }
    set pin [lindex [split $pin_name /] end]
    dict set partition_arrivals $clock_name $pin_name $time
    if {$mode ne "shift"} {
      set limit [limit_for $pin_limits $pin]
      judge [expr {$time <= $limit}] [format "%-24s %s at %.1f ps (top share, at most %s)" $clock_name $pin_name $time $limit]
    } else {
      puts [format "%s: note  %s %s at %.1f ps" $label $clock_name $pin_name $time]
    }
  }
}
if {![dict size $clock_figures] && $mode ne "hierarchy"} {
  fail "no register is clocked in mode $mode"
}

# Check the slew at every pin of the clock trees where the constraints limit it
set slew_limit ""
foreach sdc $sdc_files {
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)(.*)$} $line -> flag value rest]
        && ($flag ne "" || [string match *-clock_path* $rest])} {
      set slew_limit $value
    }
  }
  close $channel
}
if {$slew_limit eq ""} {
  puts "$label: skipped clock-pin slew, the constraints set no set_max_transition -clock_path"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin_name [lsort -unique $all_tree_pins] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "clock tree pin $pin_name is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "clock tree pin $pin_name has no slew"
    }
    if {$slew > $slew_limit && [incr over] <= 20} {
      puts [format "%s: over  slew %.1f ps at %s" $label $slew $pin_name]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  judge [expr {$over == 0}] [format "clock-pin slew at %d tree pins, %d over, worst %.1f ps at %s (at most %s)" \
    [llength [lsort -unique $all_tree_pins]] $over $worst $worst_pin $slew_limit]
}

# Record the partition's own arrivals for the hierarchy
if {$block eq "ctb_port" && $mode eq "func"} {
  set channel [open $out/clock_internal_$corner.txt w]
  dict for {clock_name figures} $clock_figures {
    lassign $figures low mean high count
    puts $channel [format "%s %.2f %.2f %.2f %d %s" $clock_name $low $mean $high $count $database]
  }
  close $channel
  puts "$label: wrote the partition's arrivals to $out/clock_internal_$corner.txt"
}

# Add each partition's own arrivals to its pins at the top
# The partition's figures count from its clock port, which the top's arrival at the partition pin replaces.
if {$mode eq "hierarchy"} {
  set record build/checks/ctb_port/clock_internal_$corner.txt
  if {![file exists $record]} {
    fail "no record of the partition's own arrivals at $corner ($record): run make check-clocks BLOCK=ctb_port first"
  }
  set internal [dict create]
  set channel [open $record]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock_name low mean high count source
    dict set internal $clock_name [list $low $mean $high $count]
  }
  close $channel
  puts "$label: partition arrivals from $record (measured on $source)"
  if {![file exists $source] || [file mtime $source] > [file mtime $record]} {
    fail "$source changed after $record was written: run make check-clocks BLOCK=ctb_port again"
  }
  foreach clock_name {core_clk rx_clk} {
    if {![dict exists $internal $clock_name]} {
      fail "$record has no $clock_name"
    }
  }

  # Judge core_clk over the top's registers and every partition's registers
  lassign [dict get $clock_figures core_clk] low mean high count
  set sum [expr {$mean * $count}]
  lassign [dict get $internal core_clk] inner_low inner_mean inner_high inner_count
  if {![dict exists $partition_arrivals core_clk]} {
    fail "core_clk reaches no partition pin at the top"
  }
  set copies 0
  dict for {pin_name time} [dict get $partition_arrivals core_clk] {
    incr copies
    set low [expr {min($low, $time + $inner_low)}]
    set high [expr {max($high, $time + $inner_high)}]
    set sum [expr {$sum + $inner_count * ($time + $inner_mean)}]
    set count [expr {$count + $inner_count}]
    puts [format "%s: %s at %.1f ps, its registers %.1f to %.1f ps" $label $pin_name $time \
      [expr {$time + $inner_low}] [expr {$time + $inner_high}]]
  }
  if {$copies == 0} {
    fail "core_clk reaches no partition pin at the top"
  }
  set skew [expr {$high - $low}]
  judge [expr {$skew <= $hierarchy_skew_limit}] [format "core_clk across the hierarchy  %d registers  insertion mean %.1f max %.1f ps  skew %.1f ps (at most %.0f)" \
    $count [expr {$sum / $count}] $high $skew $hierarchy_skew_limit]
  judge [expr {$high <= 595.0}] [format "core_clk across the hierarchy  insertion max %.1f ps (at most 595)" $high]

  # Judge each rx clock from the top's port to the partition's registers
  lassign [dict get $internal rx_clk] inner_low inner_mean inner_high inner_count
  dict for {clock_name pins} $partition_arrivals {
    if {![string match rx_clk* $clock_name]} {
      continue
    }
    dict for {pin_name time} $pins {
      judge [expr {$time + $inner_high <= 350.0}] [format "%-24s %s %.1f ps + partition %.1f ps = %.1f ps (at most 350)" \
        $clock_name $pin_name $time $inner_high [expr {$time + $inner_high}]]
    }
  }
}

# Give the verdict
if {[llength $failures]} {
  puts "$label: [llength $failures] targets missed on $db_stage"
  puts "$label $block: FAIL"
  exit 1
}
puts "$label $block: PASS"
