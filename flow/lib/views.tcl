# Timing views and abstract

# Write one corner per session
# With several corners loaded, every view gets the slow clock-to-output, which hides hold misses at the top.
if {[llength $corners] != 1} {
  error "views are written one corner per session, got: $corners"
}
set corner [lindex $corners 0]
load_stage 6_final
read_spef $build/6_final.spef

# Read the functional constraints without driving cells, port delays counted from the clock ports
source flow/lib/view_procs.tcl
set sdc_view $build/views_$corner.sdc
write_view_sdc $sdc_func $sdc_view
set ::clock_tree_built 1
read_sdc $sdc_view

# Write the views of this corner, and the abstract once
write_views $design $corner $build
