# Partition timing view against flat timing

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set table $::env(VIEW_TABLE)
set label "view timing $corner $side"
set partitions {u_port0 u_port1 u_port2 u_port3}
set failures {}
set compared [dict create]
set missed [dict create]
set untimed [dict create]
set worst [dict create]
set least [dict create]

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
if {$side ni {flat view}} {
  fail "unknown side $side (flat or view)"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner (SS, TT or FF)"
}
set sdc constraints/ctb_top.func.sdc
if {![file exists $sdc]} {
  fail "$sdc is missing"
}

# Read the levels, with the partition's netlist and parasitics or with its timing view
set port_view [expr {$side eq "view" ? $::env(VIEW_LIBERTY) : ""}]
source checks/flat_levels.tcl

# Read the top's functional constraints with the tree built
set ::clock_tree_built 1
puts "$label: constraints $sdc"
read_sdc $sdc

# Bound each link's crossings inside its partition, on both sides alike
# The partition's constraints bound every crossing between rx_clk and core_clk to one core period and drop its hold
# check. The top's constraints carry no such bound, so it is set here as in flat timing.
foreach link {0 1 2 3} {
  set rx [get_clocks rx_clk$link]
  set core [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from $rx -to $core
  set_max_delay 1000 -ignore_clock_latency -from $core -to $rx
  set_false_path -hold -from $rx -to $core
  set_false_path -hold -from $core -to $rx
}

# Tell a pin of the top's own logic: a leaf pin outside every partition
proc in_top {name} {
  return [expr {[string first / $name] >= 0 && ![regexp {^u_port\d+/} $name]}]
}

# Sort each partition's pins into boundary inputs and outputs
# An input counts when every path into it starts at a register or SRAM of the top, an output when every path out of
# it ends at one. Both sides see the same top, so they sort alike.
puts "$label: sorting the partition pins"
set counts [dict create input 0 output 0 other 0 clock 0]
foreach instance $partitions {
  set boundary($instance,input) {}
  set boundary($instance,output) {}
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    set class other
    if {$net ne ""} {
      set top_pins [lmap other [get_pins -quiet -of_objects $net] {
        expr {![get_property $other is_hierarchical] && [in_top [get_full_name $other]] ? $other : [continue]}
      }]
      set top_ports [get_ports -quiet -of_objects $net]
      set drivers [lmap other $top_pins {expr {[get_property $other direction] eq "output" ? $other : [continue]}}]
      set loads [lmap other $top_pins {expr {[get_property $other direction] eq "input" ? $other : [continue]}}]
      if {$direction eq "input" && [llength $drivers] == 1 && ![llength $top_ports]} {
        if {[llength [get_property [lindex $drivers 0] clocks]]} {
          set class clock
        } else {
          set starts [get_fanin -to $drivers -startpoints_only -flat]
          if {[llength $starts] && ![llength [lmap start $starts {expr {[in_top [get_full_name $start]] ? [continue] : $start}}]]} {
            set class input
          }
        }
      } elseif {$direction eq "output" && [llength $loads] && ![llength $top_ports]} {
        set finishes [get_fanout -from $loads -endpoints_only -flat]
        if {[llength $finishes] && ![llength [lmap finish $finishes {expr {[in_top [get_full_name $finish]] ? [continue] : $finish}}]]} {
          set class output
        }
      }
    }
    dict incr counts $class
    if {$class in {input output}} {
      lappend boundary($instance,$class) $pin
    }
  }
}
dict with counts {
  puts "$label: $input register-fed inputs and $output register-bound outputs, $clock clock pins and $other other pins left out"
}
if {[dict get $counts input] == 0 || [dict get $counts output] == 0} {
  fail "no boundary path found on one side of the partitions"
}

# Name the partition pin that a path leaves by, from the first pin of the top after the partition's
proc crossing {end instance} {
  set inside 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match $instance/* $name]} {
      set inside 1
    } elseif {$inside && [in_top $name]} {
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[string match $instance/* [get_full_name $other]] && [get_property $other direction] eq "output"} {
          return [get_full_name $other]
        }
      }
      return unknown
    }
  }
  return unknown
}

# Time the worst path into each boundary input, and the worst path from each partition's outputs to each top register
# Slack is taken from paths, not pins, because a flat session gave pin slacks up to 40 ps above the worst path
# through the pin. An input is a timing check of the view, so the view side times paths to it.
puts "$label: timing"
set channel [open $table w]
set rows 0
foreach instance $partitions {
  foreach {check path_side} {setup max hold min} {
    foreach pin $boundary($instance,input) {
      set through [expr {$side eq "view" ? "-to" : "-through"}]
      set ends [find_timing_paths $through $pin -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
      set slack INF
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "INF" || $value < $slack} {
          set slack $value
        }
      }
      puts $channel [list [get_full_name $pin] input $check $slack [get_full_name $pin]]
      incr rows
    }
    set ends [find_timing_paths -through $boundary($instance,output) -path_delay $path_side \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      puts $channel [list "$instance>$endpoint" output $check [get_property $end slack] [crossing $end $instance]]
      incr rows
    }
  }
}
close $channel
puts "$label: wrote $rows rows to $table"

# Print the paths through named pins on request, to compare the two sides of one pin
if {[info exists ::env(VIEW_REPORT_PINS)]} {
  foreach name $::env(VIEW_REPORT_PINS) {
    foreach path_side {max min} {
      report_checks -through [get_pins $name] -path_delay $path_side -format full_clock_expanded -fields {slew cap} -digits 1
    }
  }
}
if {$side eq "flat"} {
  puts "$label: PASS"
  exit 0
}

# Read both sides' tables of this corner
proc read_table {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set rows [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5 || [lindex $line 1] ni {input output} || [lindex $line 2] ni {setup hold}} {
      fail "unparsed line in $file: $line"
    }
    lassign $line name class check slack pin
    dict set rows [list $name $class $check] [list $slack $pin]
  }
  close $channel
  return $rows
}

set flat [read_table $::env(VIEW_FLAT_TABLE)]
set view [read_table $table]

# Compare each boundary path's worst slack, view against flat
# An input is judged by the worst path into it, an output by the worst path from the partition to each top register.
# A path that one side times and the other does not fails.
set label "view timing $corner"
set margin $::env(VIEW_MARGIN)
puts "$label: margin $margin ps on the difference view minus flat, a positive one being optimistic"
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
  lassign $key name class check
  set kind "$class $check"
  dict incr compared $kind 0
  dict incr missed $kind 0
  lassign [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none none"}] flat_slack flat_pin
  lassign [expr {[dict exists $view $key] ? [dict get $view $key] : "none none"}] view_slack view_pin
  if {$flat_slack eq "INF" && $view_slack eq "INF"} {
    dict incr untimed $kind
    continue
  }
  if {![string is double -strict $flat_slack] || ![string is double -strict $view_slack]} {
    judge 0 "$name $check is timed on one side only (flat $flat_slack, view $view_slack)"
    continue
  }
  set difference [expr {$view_slack - $flat_slack}]
  dict incr compared $kind
  set over [expr {abs($difference) > $margin}]
  if {$over} {
    dict incr missed $kind
  }
  puts [format "%s: path  %-6s %-5s flat %8.1f view %8.1f difference %+7.1f %-4s %s by %s" $label $class $check \
    $flat_slack $view_slack $difference [expr {$over ? "over" : "ok"}] $name $view_pin]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $name $flat_slack $view_slack $view_pin]
  }
  foreach {slack_side slack} [list flat $flat_slack view $view_slack] {
    if {![dict exists $least $slack_side $check] || $slack < [dict get $least $slack_side $check]} {
      dict set least $slack_side $check $slack
    }
  }
}
dict for {kind count} $untimed {
  puts "$label: $count ${kind}s have no path on either side"
}
set leading [lsort -unique [lmap {key value} $view {expr {[lindex $key 1] eq "output" ? [lindex $value 1] : [continue]}}]]
puts "$label: [llength $leading] partition outputs lead the worst path to some top register"

# Judge the worst difference of each kind
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst $kind]} {
    judge 0 "no $kind path was compared"
    continue
  }
  lassign [dict get $worst $kind] difference name flat_slack view_slack view_pin
  set count [dict get $missed $kind]
  set text [format "%-6s %-5s %4d paths, worst difference %+7.1f ps by %s (flat %.1f, view %.1f), %d over %s ps" \
    {*}$kind [dict get $compared $kind] $difference $view_pin $flat_slack $view_slack $count $margin]
  judge [expr {$count == 0}] $text
}
foreach check {setup hold} {
  puts [format "%s: least %-5s slack on boundary paths, flat %.1f ps, view %.1f ps" $label $check \
    [dict get $least flat $check] [dict get $least view $check]]
}

# Give the verdict
if {[llength $failures]} {
  puts "$label: [llength $failures] items missed"
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
