# Timing views and abstract

# Write one corner per session
# With several corners loaded, every view gets the slow clock-to-output, which hides hold misses at the top.
if {[llength $corners] != 1} {
  error "views are written one corner per session, got: $corners"
}
set corner [lindex $corners 0]
load_stage 6_final
read_spef $build/6_final.spef

# Read the functional constraints without the driving cell on the clock ports
# write_timing_model counts a clock port's driving cell into every arc, so only the data inputs keep theirs.
set sdc_view $build/views_$corner.sdc
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc_view w]
foreach line $lines {
  if {[regexp {^\s*set_driving_cell} $line]} {
    set line "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
  }
  puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc_view

# Write the Liberty view of this corner, and the abstract once
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
puts "wrote $build/${design}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "wrote $build/$design.lef"
}

# Record the mean clock arrival at the registers of each clock, which the top's tree is balanced against
# The Liberty view gives only the earliest and latest register, so the mean is written beside it.
set channel [open $build/${design}_$corner.insertion w]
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
