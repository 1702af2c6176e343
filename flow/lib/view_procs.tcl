# Timing view helpers

# Copy the functional constraints with driving cells on the data inputs only
# write_timing_model counts a clock port's driving cell into every arc, so only the data inputs keep theirs.
proc write_view_sdc {sdc_in sdc_out} {
  set channel [open $sdc_in]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $sdc_out w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell} $line]} {
      set line "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
    }
    puts $channel $line
  }
  close $channel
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
# The view holds one setup and one hold figure for each input, taken with a BUFx4 at the pin. Without a limit the top
# delivered edges of up to 1.47 ns there (scan_in of u_port3 at SS, runs/, Partition view inputs), which neither its
# repair nor sign-off saw, and the view's figures then read up to 161 ps optimistic. The clock pins keep the clock limits.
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
