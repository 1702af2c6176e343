# Timing view helpers

# Copy the functional constraints without driving cells, with port delays counted from the clock ports
# write_timing_model counts a port's driving cell into every arc from it, which the top then counts once more through
# its own driver. A view's figures count from the edge at its clock pin, so the port delays do too: counted from a
# register's clock pin, they shared its tree with the capture paths, and the writer's clock-to-output arcs came out 18 ps
# later at SS (runs/, Partition view checks).
proc write_view_sdc {sdc_in sdc_out} {
  set channel [open $sdc_in]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $sdc_out w]
  set replaced 0
  foreach line $lines {
    set line [regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]}]
    if {[regexp {^\s*set_driving_cell} $line]} {
      set replaced 1
      continue
    }
    puts $channel $line
  }
  close $channel
  if {!$replaced} {
    error "no set_driving_cell found in $sdc_in"
  }
}

# Record the mean clock arrival at the registers of each clock
# The Liberty view gives only the earliest and latest register, so the top's tree reads the mean from this file.
proc write_insertion_record {path} {
  set channel [open $path w]
  foreach clock [get_clocks *] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [format "%s %.1f %d" [get_name $clock] $mean [llength $arrivals]]
      puts [format "%s: mean register clock arrival %.1f ps over %d registers" [get_name $clock] $mean [llength $arrivals]]
    }
  }
  close $channel
}

# Write the Liberty view of one corner with an edge limit at every data input
# The input checks are measured over edges up to this limit. Without a limit the top delivered edges of up to 1.47 ns
# there (scan_in of u_port3 at SS, runs/, Partition view inputs), which neither its repair nor sign-off saw, and the
# view's figures then read up to 161 ps optimistic. The clock pins keep the clock limits.
proc write_view {design corner path {input_slew_ps 80}} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set limited [regsub -all {(\n(\s*)direction : input;\n)(?!\s*clock : true;)} $text \
    "\\1\\2max_transition : $input_slew_ps;\n" text]
  if {!$limited} {
    error "no data input found in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote $path with $limited input groups limited to $input_slew_ps ps"
}

# Tell a timing figure from an unconstrained one
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# Measure the setup and hold figure of each data input at each input edge of the list, with the block's derates
# write_timing_model leaves the derates out and writes one figure at one edge, and the top derates cell arcs only, so the
# input checks of a view carried no on-chip variation: flat timing read input hold up to 40.2 ps worse at SS (runs/,
# Partition view checks). Each figure is the requirement of the worst path from the pin, counted from the clock edge at
# the clock port, without uncertainty, which the top adds.
proc measure_input_checks {slews} {
  set_clock_uncertainty 0 [all_clocks]
  set checks [dict create]
  foreach slew $slews {
    set_input_transition $slew [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]

      # Take inputs timed against one clock only, so that unclocked inputs under a delay bound keep the writer's figures
      set domains [get_property $pin clock_domains]
      if {[llength $domains] != 1} {
        continue
      }
      set clock [lindex $domains 0]
      set period [get_property $clock period]
      foreach edge {rise fall} {
        set hold_slack [get_property $pin slack_min_$edge]
        set setup_slack [get_property $pin slack_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        foreach source [get_property $clock sources] {
          set clock_port [get_full_name $source]
          if {[finite $hold_slack] && [finite $early]} {
            dict lappend checks [list $name $clock_port hold $edge] [expr {$early - $hold_slack}]
          }
          if {[finite $setup_slack] && [finite $late]} {
            dict lappend checks [list $name $clock_port setup $edge] [expr {$period - $setup_slack - $late}]
          }
        }
      }
    }
  }
  return [dict filter $checks script {key figures} {expr {[llength $figures] == [llength $slews]}}]
}

# Measure how much earlier each output switches on its shortest path than on its longest, without derates
# write_timing_model writes the late clock-to-output arc only, while the shortest paths to the outputs run 24 to 35 ps
# ahead of the longest at SS. The top derates the arcs itself.
proc measure_output_spread {} {
  unset_timing_derate
  set spreads [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set times {}
      foreach path_side {max min} {
        set time [get_property [sta::get_port_pin $port] arrival_${path_side}_$edge]
        if {[finite $time]} {
          lappend times $time
        }
      }
      if {[llength $times] == 2} {
        dict set spreads [list [get_full_name $port] $edge] [expr {max(0.0, [lindex $times 0] - [lindex $times 1])}]
      }
    }
  }
  return $spreads
}

# Copy a view with the measured input checks as tables over the input edge, and on request with every clock-to-output
# table lowered by its output's spread
proc rewrite_view {view_in view_out slews checks {spreads ""}} {
  set channel [open $view_in]
  set lines [split [read $channel] \n]
  close $channel
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set pin ""
  set related ""
  set kind ""
  set table ""
  set replaced 0
  set lowered 0
  set largest 0.0
  set text {}
  foreach line $lines {
    if {[regexp {^(\s*)cell \(} $line -> indent]} {
      lappend text "${indent}lu_table_template(input_edge) \{"
      lappend text "$indent  variable_1 : constrained_pin_transition;"
      lappend text "$indent  index_1(\"$index\");"
      lappend text "$indent\}"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set table $edge
      set header [llength $text]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(\s*)(values\(")([^"]*)("\);.*)$} $line -> indent head values tail]} {
      if {$kind in {setup_rising hold_rising}} {
        set key [list $pin $related [string range $kind 0 end-7] $table]
        if {[dict exists $checks $key]} {
          set figures [dict get $checks $key]
          set above [expr {[tcl::mathfunc::max {*}$figures] - $values}]
          if {$above > $largest} {
            set largest $above
            set largest_key $key
          }
          lset text $header [regsub {\(scalar\)} [lindex $text $header] {(input_edge)}]
          lappend text "${indent}index_1(\"$index\");"
          set line "$indent$head[join [lmap figure $figures {format %.5f $figure}] ", "]$tail"
          incr replaced
        }
      } elseif {$kind eq "rising_edge" && $spreads ne "" && [dict exists $spreads [list $pin $table]]} {
        set spread [dict get $spreads [list $pin $table]]
        set line "$indent$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $spread}]}] ,]$tail"
        incr lowered
      }
      set table ""
    }
    lappend text $line
  }
  if {!$replaced} {
    error "no input check of $view_in was measured"
  }
  if {$spreads ne "" && !$lowered} {
    error "no clock-to-output table of $view_in was lowered"
  }
  set channel [open $view_out w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts [format "wrote %s with %d input checks over edges of %s ps and %d lowered output tables" $view_out $replaced \
    [join $slews ", "] $lowered]
  if {[info exists largest_key]} {
    puts [format "largest rise over the view writer's figure: %.1f ps, %s" $largest $largest_key]
  }
}

# Write the late and early views of one corner, the insertion record, and the abstract with the slow corner
# The late view holds the measured input checks, and the early view the same checks with the shortest clock-to-output
# paths. Read the early one for minimum delays (read_liberty -min) beside the late one.
proc write_views {design corner build} {
  set view $build/${design}_$corner.lib
  write_view $design $corner $view
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    puts "wrote $build/$design.lef"
  }
  write_insertion_record $build/${design}_$corner.insertion
  set input_edges {10 80}
  set input_checks [measure_input_checks $input_edges]
  set output_spreads [measure_output_spread]
  rewrite_view $view $build/${design}_${corner}_early.lib $input_edges $input_checks $output_spreads
  rewrite_view $view $view $input_edges $input_checks
}
