# Partition abstract

if {![info exists corners]} {
  source flow/lib/common.tcl
  source flow/$block/setup.tcl
}
if {[llength $corners] != 1} {
  error "write one corner per session, got: $corners"
}
set corner [lindex $corners 0]

# Take the named database, or the latest of the final, clock tree and placement stages
if {[info exists ::env(ABSTRACT_DB)]} {
  set database $::env(ABSTRACT_DB)
} else {
  set database ""
  foreach name {6_final 4_cts 3_place} {
    if {[file exists $build/$name.odb]} {
      set database $build/$name.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  error "no final, clock tree or placed database of $block in $build"
}
puts "abstracting $database at $corner"
read_db $database
set_rc
set stage_number [scan [file tail $database] %d]

# Read the functional constraints without driving cells, port delays counted from the clock ports
source flow/lib/view_procs.tcl
set sdc_view $build/abstract_$corner.sdc
write_view_sdc $sdc_func $sdc_view
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
read_sdc $sdc_view

# Build a provisional clock tree on a placed database that has none
# Without it each clock pin of the view carries the load of its whole clock net and an unbuffered insertion delay.
if {$stage_number == 3} {
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_enable
  set ::clock_tree_built 1
  read_sdc $sdc_view
}
if {$stage_number >= 3} {
  estimate_parasitics -placement
}

# Write the views of this corner, and the abstract once
write_views $design $corner $build
