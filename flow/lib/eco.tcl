# Hold repair on the routed database

# Find the free spare cells of a function in a region, nearest to a point first
# A spare is free while its output has no net, and region and function are properties that the placement stage gives it. A region of * takes every region.
proc find_spares {region function {x_um ""} {y_um ""}} {
  set block_db [ord::get_db_block]
  set found {}
  foreach inst [$block_db getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set inst_region [odb::dbStringProperty_find $inst spare_region]
    set inst_function [odb::dbStringProperty_find $inst spare_function]
    if {$inst_region eq "NULL" || $inst_function eq "NULL"
        || ![string match $region [$inst_region getValue]] || [$inst_function getValue] ne $function} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set distance 0
    if {$x_um ne ""} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [ord::microns_to_dbu $x_um]) + abs($y - [ord::microns_to_dbu $y_um])}]
    }
    lappend found [list $inst $distance]
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Take the routed database
# Extraction runs in a session of its own, because it drops the router's patches from the database in memory, which the
# repaired database must keep.
set eco_build $build/eco
file mkdir $eco_build
set eco_step $::env(ECO_STEP)
if {$eco_step ni {extract repair}} {
  error "unknown ECO step $eco_step"
}
load_stage 5_route
set spef $eco_build/5_route.spef

# Extract in a session of its own
if {$eco_step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "wrote $spef"
  return
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Read the extracted parasitics once for each corner
# Read once for several corners, the fast corner's hold came out several ps away from sign-off's.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Limit repair to the cells that synthesis may use, and free the hold buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clock_mux [$inst getName]] || [string match *clock_select_inv [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# Record the pins and places of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Record each placed cell's master
proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Legalize the new and resized cells only
# Every other cell is locked meanwhile, so that no untouched net has to be routed again. A new cell keeps one site free
# on each side, because a delay cell legalized against a flop left that flop's scan-enable pin without an access point.
proc legalize_new {masters_before} {
  set locked {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    set_placement_padding -instances [get_cells $moved] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "legalized [llength $moved] new and resized cells with [llength $locked] cells locked"
}

# Route every signal net again on new guides, fill, and route in detail
# Routing only the nets whose pins changed stopped on a scan-enable pin without an access point (DRT-1231) on a net that
# was not touched, and after its wires were destroyed the router left 378 violations. With every signal wire destroyed the
# router computes pin access as on a fresh layout, as the routing stage does. Routing runs again while violations are left.
proc reroute_changed {pins_before label} {
  global route_adjustments reports vt_list fill_cells
  set changed 0
  dict for {name entries} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
      incr changed
    }
  }
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$changed nets changed their pins; routing all $destroyed routed signal nets again"
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/${label}_overflow.rpt

  set fills {}
  foreach vt $vt_list {
    foreach cell $fill_cells {
      lappend fills [regsub {_R$} $cell _[string map {VT ""} $vt]]
    }
  }
  filler_placement [lsort -unique $fills]
  check_placement -verbose
  global_connect

  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed && [drt::detailed_route_num_drvs] == 0} {
      global_connect
      return
    }

    # Route again where violations are left
    if {!$failed} {
      puts "[drt::detailed_route_num_drvs] violations left after detailed routing: routing again"
      continue
    }

    # Destroy the wires of each net with a pin that the router found without an access point
    if {$message ne "DRT-1231"} {
      error $message
    }
    set destroyed 0
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set slash [string last / $pin_name]
      set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no pin $pin_name for DRT-1231"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
      puts "no access point at $pin_name: routing its net [[$iterm getNet] getName] again"
    }
    if {!$destroyed} {
      error "DRT-1231 again on pins whose nets have no wires left"
    }
  }
  error "detailed routing left violations or stopped on pins without access points $attempt times"
}

source flow/lib/clock_procs.tcl
source flow/lib/clock_balance.tcl
set pins_before [net_pins]
set masters_before [placed_masters]
remove_fillers

# Aim the tester clock at the receive pins again on the extracted tree, where the block has receive muxes
# The tree stage aims them on placement estimates, and the routing after it moves them (runs/, Shift window of the partition).
if {[info exists shift_receive_lead]} {
  set ::clock_pads 0
  set pads [aim_receive_pins $shift_receive_lead $delay_cell clock_scan_pad]
  puts "delayed the tester clock to the receive pins with $pads cells"
}

# Time as the tree stage repaired, with the scan enable free
# At the top the MAC inputs count from the ideal receive clock, because the registers that capture them lie inside the partitions, so they stay out of repair as after the tree.
unset_case_analysis [get_ports scan_enable]
if {$block eq "ctb_top"} {
  set_false_path -hold -from [get_ports {rx?_tvalid rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser}]
}
report_to eco_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
}

# Repair the pins near the slew limit on the extracted parasitics
# The tree and routing stages repair slew on estimates, and after routing 8 data pins of the release build were up to 49 ps over
# the 320 ps limit at SS, each on a long net from a small driver.
repair_design -slew_margin $eco_slew_margin -cap_margin 0

# Repair hold and legalize the new buffers once
# Inside incremental global routing the repair legalized after every pass, a minute each, so the nets are routed globally again afterwards.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
legalize_new $masters_before
reroute_changed $pins_before eco
write_db $eco_build/5_route.odb
puts "saved $eco_build/5_route.odb"
