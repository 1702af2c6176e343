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
source flow/lib/view_procs.tcl
set sdc_view $build/views_$corner.sdc
write_view_sdc $sdc_func $sdc_view
set ::clock_tree_built 1
read_sdc $sdc_view

# Write the Liberty view of this corner, and the abstract once
write_view $design $corner $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "wrote $build/$design.lef"
}

# Record the mean clock arrival at the registers of each clock, which the top's tree is balanced against
write_insertion_record $build/${design}_$corner.insertion
