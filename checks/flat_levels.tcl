# Levels of the hierarchy for timing

# Name the inputs
# With port_view naming a partition's Liberty view, each instance links to that view and only the top's netlist and
# parasitics are read.
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
if {$port_view eq ""} {
  set port_netlist $::env(FLAT_PORT_NETLIST)
  set port_spefs $::env(FLAT_PORT_SPEFS)
  if {[llength $port_spefs] == 1} {
    set port_spefs [lrepeat [llength $partitions] $port_spefs]
  }
  if {[llength $port_spefs] != [llength $partitions]} {
    fail "FLAT_PORT_SPEFS names [llength $port_spefs] files, give one for all partitions or one for each"
  }
  set netlists [list $top_netlist $port_netlist]
  set inputs [list $top_netlist $top_spef $port_netlist {*}$port_spefs]
} else {
  set netlists [list $top_netlist]
  set port_early_view $::env(VIEW_EARLY_LIBERTY)
  set inputs [list $top_netlist $top_spef $port_view $port_early_view]
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Read the kit's Liberty at the corner, in every threshold voltage that the netlists use
# Standard cells come first, so that ps and fF are the units of the constraints.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list {}
foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {tag vt} {R RVT L LVT SL SLVT} {
    if {[regexp "_ASAP7_75t_$tag\\M" $text] && $vt ni $vt_list} {
      lappend vt_list $vt
    }
  }
}
unset text
puts "$label: cells in [join $vt_list {, }]"
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the SRAM views, which exist only at the typical corner
# The constraints derate them by 10% instead.
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Link the top with the partition's netlist under each of its instances, or with its view
# In a flat session the partition's views are not read, so that each instance links to the netlist and not to a timing model.
if {$port_view eq ""} {
  puts "$label: top $top_netlist, partition $port_netlist"
  read_verilog $top_netlist
  read_verilog $port_netlist
} else {
  puts "$label: top $top_netlist, partition view $port_view, early view $port_early_view"
  read_liberty -max $port_view
  read_liberty -min $port_early_view
  read_verilog $top_netlist
}
if {![link_design ctb_top]} {
  fail "the netlists do not link as ctb_top"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "the top has no instance $instance"
  }
  set hierarchical [get_property $cell is_hierarchical]
  if {$port_view eq "" && !$hierarchical} {
    fail "$instance is a [get_property $cell ref_name] cell, not linked to the partition's netlist"
  }
  if {$port_view ne "" && ($hierarchical || [get_lib_cells -quiet */[get_property $cell ref_name]] eq "")} {
    fail "$instance is not linked to a timing view"
  }
}

# Refuse any cell without a timing view, other than taps, fill and decap
set missing [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $missing $reference]} {
    dict set missing $reference [expr {[get_lib_cells -quiet */$reference] eq ""
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]}]
  }
  if {[dict get $missing $reference]} {
    fail "[get_full_name $cell] is a $reference, which has no timing view"
  }
}

# Annotate the parasitics, the partition's at each instance
# Each SPEF must annotate drivers, and no driver with a load may be left without parasitics.
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "report_parasitic_annotation printed no count"
  }
  return $count
}

set before [unannotated]
puts "$label: $before drivers before parasitics"
read_spef $top_spef
set after [unannotated]
puts [format "%s: %-8s %s annotated %d drivers" $label top $top_spef [expr {$before - $after}]]
if {$after == $before} {
  fail "$top_spef annotated no driver of the top"
}
set levels top
if {$port_view eq ""} {
  foreach instance $partitions spef $port_spefs {
    set before $after
    read_spef -path $instance $spef
    set after [unannotated]
    judge [expr {$after < $before}] [format "%-8s %s annotated %d drivers" $instance $spef [expr {$before - $after}]]
  }
  lappend levels {*}$partitions
}

# Count the drivers still without parasitics by level, leaving out outputs without a load
# Dangling outputs (spare clock tree leaves, the tree's load cells and placement buffers left unconnected) get no net in a SPEF.
proc has_no_load {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {[get_property $pin direction] ne "output" || $vertex eq "" || $vertex eq "NULL"} {
    return 0
  }
  set edges [$vertex out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  return [expr {$loads == 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare [dict create {*}[concat {*}[lmap level $levels {list $level 0}]]]
set dangling 0
set examples {}
foreach line [split $report \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [lindex [get_pins -quiet $pin_name] 0]
  if {$pin ne "" && [has_no_load $pin]} {
    incr dangling
    continue
  }
  set level top
  regexp {^(u_port\d)/} $pin_name -> level
  if {![dict exists $bare $level]} {
    set level top
  }
  dict incr bare $level
  if {[llength $examples] < 10} {
    lappend examples $pin_name
  }
}
puts "$label: $dangling unannotated drivers have no load and are left out"
dict for {level count} $bare {
  judge [expr {$count == 0}] [format "%-8s %d drivers with a load have no parasitics" $level $count]
}
foreach pin_name $examples {
  puts "$label: note  no parasitics at $pin_name"
}
if {[tcl::mathop::+ {*}[dict values $bare]] > 1000} {
  fail "the parasitics do not match the netlists, so the session stops before timing"
}
