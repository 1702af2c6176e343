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

# Take the routed database, or the repaired one for the second round
# Extraction runs in a session of its own, because it drops the router's patches from the database in memory, which the
# repaired database must keep.
set eco_build $build/eco
file mkdir $eco_build
set eco_step $::env(ECO_STEP)
if {$eco_step in {extract repair}} {
  load_stage 5_route
  set spef $eco_build/5_route.spef
} elseif {$eco_step in {extract_repaired refine}} {
  read_db $eco_build/5_repair.odb
  set_rc
  set spef $eco_build/5_repair.spef
} elseif {$eco_step in {extract_refined slew}} {
  read_db $eco_build/5_route.odb
  set_rc
  set spef $eco_build/5_refined.spef
} else {
  error "unknown ECO step $eco_step"
}

# Extract in a session of its own
if {[string match extract* $eco_step]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "wrote $spef"
  return
}

# Read the extracted parasitics once for each corner, then the constraints
# Read once for several corners, the fast corner's hold came out several ps away from sign-off's. The port delays take the
# register nearest the mean clock arrival when the constraints are read, so the parasitics come first: read before them,
# the reference of xe_tready was 23 ps early at SS and its hold miss read -48.3 ps instead of -25.0 ps.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Limit repair to the cells that synthesis may use
# The hold buffers stay barred until hold repair: the slew repair of the clean sign-off build chose an HB1xp67 as a wire
# repeater, whose 548 ps edge cost -163.3 ps of setup at SS (runs/, Clean sign-off build).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clock_mux [$inst getName]] || [string match *clock_select_inv [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer

# A master's footprint: its name without the threshold flavor
# The flavors of a cell share their outline and pin shapes (only the threshold implant layer differs), so a swap of flavor
# moves no wire and needs no legalization.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t}
}

# Record the pins, places and footprints of every signal net
# A resized cell keeps its place but not its pin shapes, so its footprint counts as a change of its nets.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[footprint [[$inst getMaster] getName]]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Record each placed cell's footprint
proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [footprint [[$inst getMaster] getName]]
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
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [footprint [[$inst getMaster] getName]]} {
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

# Route the changed nets, or every net, again on new guides, fill, and route in detail
# The first round of each level routes every net again, clock nets included, with the stored access points cleared. Under
# OpenROAD 26Q2 the partition's first round left 448 violations whenever wires of the routing stage were kept, clock wires
# alone included, and none once every wire was routed anew (runs/, Release 1.5 build on OpenROAD 26Q2). Earlier, the
# top's first round had stopped on a scan-enable pin without an access point (DRT-1231) when it routed only the changed
# nets. The second round changes few nets and keeps every other wire, so that its repairs hold on the wires they were
# timed on. Where the first round's pass leaves violations, every net is routed again once, and violations left after that
# stop the round; violations left by the second round's pass stop it at once, since routing every net again had left the
# same violations on both levels of release 1.5 (runs/, Release 1.5 second build).
proc reroute_changed {pins_before label every_net} {
  global route_adjustments reports vt_list fill_cells
  set changed 0
  set destroyed 0
  set current [net_pins]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $current $name]}]
    incr changed $moved
    set wire [$net getWire]
    if {$wire ne "NULL" && (($every_net && ($::eco_step eq "repair" || [$net getSigType] ne "CLOCK")) || $moved)} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$changed nets changed their pins; routing $destroyed routed signal nets again"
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

  # Clear the access points that the routing stage stored, so the router finds them again on the edited rows
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  # The second round's passes end at the 24th iteration: the top's and the partition's second rounds of release 1.5 held
  # 65 and 35 violations unchanged from about the tenth to the 64th, where the first rounds ended clean by the seventh.
  set iterations [expr {$::eco_step eq "repair" ? {} : {-droute_end_iter 24}}]
  set rerouted_all 0
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1 {*}$iterations} message]
    set output [utl::teeStringEnd]
    if {!$failed && [drt::detailed_route_num_drvs] == 0} {
      global_connect
      return
    }

    # Route every net again, clock nets included, with the pins' access points cleared, where violations are left
    # On the partition of release 1.5 the first round left 448 shorts and spacing violations through four passes, and
    # again after every signal net was routed anew with the clock wires kept. With the clock wires and the stored access
    # points cleared as well, the router ended with none.
    if {!$failed && !$rerouted_all && $::eco_step eq "repair"} {
      puts "[drt::detailed_route_num_drvs] violations left after detailed routing: routing every net again"
      set every_net 1
      set rerouted_all 1
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
          $iterm clearPrefAccessPoints
        }
      }
      global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/${label}_overflow.rpt
      continue
    }
    if {!$failed} {
      error "[drt::detailed_route_num_drvs] violations left after detailed routing"
    }

    # Route every signal net again where a kept wire left a net open
    # The top's second round once kept the wires of resized cells' nets, and the router stopped on DRT-0206.
    if {$message eq "DRT-0206" && !$every_net} {
      puts "detailed routing left an open net: routing every signal net again"
      set every_net 1
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/${label}_overflow.rpt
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

# Delay the held-out inputs at each endpoint that misses hold
# Each delay cell goes beside the endpoint's pin, on that pin alone, so that no other load of the input's net slows down.
# A cell is added only where the endpoint's setup slack at every corner exceeds the delay it must add at SS.
proc delay_hold_endpoints {ports margin cells} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {

    # Read every miss before the next timing query, which leaves the found paths stale
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend misses [list [get_property $path_end endpoint] [expr {$margin - [get_property $path_end slack]}]]
    }
    if {![llength $misses]} {
      break
    }
    foreach miss $misses {
      lassign $miss pin needed
      set setup [get_property $pin slack_max]
      set name [get_full_name $pin]
      set cell [lindex $cells [expr {min(int($needed / 15.0), [llength $cells] - 1)}]]
      if {$setup ne "INF" && $setup < 4 * $needed + 20} {
        puts "held-out hold: $name misses by [format %.1f $needed] ps, setup slack [format %.1f $setup] ps leaves no room"
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_input_[incr ::hold_input_count] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
      puts "held-out hold: $cell before $name, [format %.1f $needed] ps short"
    }
  }
  return $added
}

# Buffer each chain-start lockup latch's clock beside the latch
# The latch hangs on its partition pin's net, which runs from the pin's delay cell to the latch beside the partition's
# scan_out pin, and its edge there was 61.8 ps at TT against the 60 ps clock slew limit (runs/, Shift window of the
# partition).
proc buffer_latch_clocks {cell} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^scan_lockup_\d+_start$} $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -buffer_name ${name}_clock \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
  }
  return $buffered
}

# Repair the slew that the second round's routing leaves, on its own extraction, and route the changed nets only
# The second round repairs slew on the first round's extraction, and its own routing then moves wires. The release 1.5
# fourth build's retry left six pins over the 320 ps limit at SS at sign-off, up to 334.3 ps, on three single-load nets
# from x1 AND-OR drivers that its own timing had read under the limit. The target is 5% short of the limit, so that the
# routing of the changed nets keeps the pins under it. Where the changes cannot be routed clean, the second round's
# database stays.
if {$eco_step eq "slew"} {
  unset_case_analysis [get_ports scan_enable]
  unset_case_analysis [get_ports scan_mode]
  if {$block eq "ctb_top"} {
    set_false_path -hold -from [get_ports {rx?_tvalid rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser}]
  }
  report_to eco_slew_before.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
  }
  puts "slew violations before the repair: [sta::max_slew_violation_count]"

  set pins_before [net_pins]
  set masters_before [placed_masters]
  set hold_before [worst_slack -min]
  remove_fillers
  repair_design -slew_margin 5 -cap_margin 0
  puts "slew violations after the repair: [sta::max_slew_violation_count]"

  # Repair hold to no margin where a sized-up driver made it worse than the second round left it
  set hold_after [worst_slack -min]
  puts "worst hold slack [format %.1f $hold_before] ps before the repair, [format %.1f $hold_after] ps after it"
  if {$hold_after < min(0.0, $hold_before)} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -max_buffer_percent 1
  }
  set changed [expr {[net_pins] ne $pins_before}]
  report_to eco_slew_after.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
  }
  if {!$changed} {
    puts "no pin within 5% of the slew limit: keeping the second round's database"
    return
  }
  legalize_new $masters_before
  if {[catch {reroute_changed $pins_before eco_slew 0} message]} {
    puts "slew repair not routed clean ($message): keeping the second round's database"
    return
  }
  write_db $eco_build/5_route.odb
  puts "saved $eco_build/5_route.odb"
  return
}

source flow/lib/clock_procs.tcl
source flow/lib/clock_balance.tcl
source flow/lib/clock_flavors.tcl

# Balance the top's registers on this round's extraction, ahead of every other edit
# The first round may take delay cells out, since it routes every net again. The second changes flavors only, which keeps
# the wires that the balance was measured on.
if {$block eq "ctb_top"} {
  balance_clock_flavors core_clk [lindex $corners 0] [expr {$eco_step eq "repair" ? 1 : 3}] [expr {$eco_step eq "repair"}]
}

# Save the second round's start, the first round's routed database with the balanced flavors
# A flavor swap keeps the cell's pins and outline (only the threshold implant layer differs), so the wires stay as routed,
# and the second round falls back to this database where its own edits cannot be routed clean. Kept without the balance,
# the release 1.5 top read -46.8 ps of setup and -31.2 ps of hold at SS at sign-off, where the balanced database had read
# -2.6 ps and -4.9 ps on the same extraction (runs/, Release 1.5 second build).
file delete -force $eco_build/refine_fell_back
if {$eco_step eq "refine"} {
  write_db $eco_build/5_balanced.odb
  puts "saved $eco_build/5_balanced.odb"
}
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
if {$eco_step eq "repair" && [info exists latch_clock_buffer]} {
  puts "buffered [buffer_latch_clocks $latch_clock_buffer] chain-start latch clocks"
}

# Time as the tree stage repaired, with the scan enable free
# At the top the MAC inputs count from the ideal receive clock, because the registers that capture them lie inside the partitions, so they stay out of repair as after the tree.
unset_case_analysis [get_ports scan_enable]
if {$block eq "ctb_top"} {
  set_false_path -hold -from [get_ports {rx?_tvalid rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser}]
}
report_to eco_${eco_step}_before.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
}

# Repair the pins near the slew limit on the extracted parasitics, 10% short of the limit where the level sets no margin
# The tree and routing stages repair slew on estimates, and after routing 8 data pins of the top's release build were up to
# 49 ps over the 320 ps limit at SS, each on a long net from a small driver. The repair passes over nets held by case
# analysis, so scan_mode is freed for it: in the partition its net, from the input buffer at the north edge to the reset
# bypass in the south, read 328.9 ps at sign-off once the tree changed, and was left alone until freed.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
}
if {$eco_step eq "refine" && [info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_slew_margin 0
}

# Time the first round's repairs on placement estimates
# The first round routes every net again, so no wire of the extraction survives it, and a net that a repair makes has
# no parasitics in the extraction (EST-0027). Timed on the extraction, the first round of the release 1.5 top left 28 nets
# over the slew limit at SS after its routing, up to 411.6 ps, among them its own split of the scan-enable net, where a
# BUFx8 drove 57 clock gates at 395.9 ps, and the second round's repair buffers then could not be routed clean. The
# partition's first round stays on its extraction.
if {$eco_step eq "repair" && $block eq "ctb_top"} {
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin 0
set_case_analysis 0 [get_ports scan_mode]

# Repair setup by a margin of each level, with every move in the first round and by cell swaps alone in the second
# A net that the repair changes has no parasitics until the next extraction (EST-0027), so the repair sees no wire on the
# buffers that it adds. Only the first round is extracted again, and the second keeps every net as routed, so that its
# own timing stands. On the 1.4 candidate the second round buffered the fanout of the tracker's candidate_frame[1],
# read the paths into the slot presence registers at +25.5 ps, and sign-off read -3.4 ps at SS on the same wires. A gate
# copy that the repair placed on the shift-window top lay 146 ps of wire and cell from its driver, and sign-off read
# -50.3 ps at SS through it (runs/, Clean sign-off build), so gate cloning stays off in both. Buffer removal stays off as
# well. The partition keeps 10 ps, because its first round routes every net again after the repair.
set setup_margin [dict get {ctb_port 10 ctb_top 25} $block]

# The second round's retry repairs hold and slew to no margin, with fewer buffers, where its first try could not be routed clean
if {$eco_step eq "refine" && [info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  puts "hold margin $hold_margin ps for the retry"
}

# Route every net globally before the setup repair
# The repair's moves report each changed net to the global router, and with no global routes in the session OpenROAD 26Q2
# crashed on the first move (signal 11 in GlobalRouter::addDirtyNet from a cell swap, and in getPinGridPositions from
# the unbuffer move's estimate) on the partition of release 1.5. The wires stay as routed.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/eco_${eco_step}_start_overflow.rpt
if {$eco_step eq "repair"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal
}

# Free the hold buffers
unset_dont_use $hold_cells

# Delay the held-out inputs at their endpoints, repair hold, and legalize the new cells once
# The held-out inputs come first, so that the repair finds their endpoints met and leaves their nets alone. Inside
# incremental global routing the repair legalized after every pass, a minute each, so the nets are routed globally again
# afterwards.
if {[info exists eco_hold_held_out]} {
  set added [delay_hold_endpoints [get_ports $eco_hold_held_out] $hold_margin $hold_cells]
  puts "delayed $added endpoints of $eco_hold_held_out"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
legalize_new $masters_before
if {$eco_step eq "repair"} {
  reroute_changed $pins_before eco 1
  set saved $eco_build/5_repair.odb
} else {
  set saved $eco_build/5_route.odb

  # Keep the first round's database where the second round's edits cannot be routed clean
  # On the partition of release 1.5, 42 hold buffers that the second round added to raise hold from +2.07 ps to its
  # margin left 35 shorts and spacing violations, and routing every net again left the same 35. The first round's
  # database had routed clean and met setup and hold on its own extraction.
  if {[catch {reroute_changed $pins_before eco_refine 0} message]} {
    puts "second round not routed clean ($message): keeping the first round's database with the balanced flavors"
    file copy -force $eco_build/5_balanced.odb $saved
    set marker [open $eco_build/refine_fell_back w]
    puts $marker $message
    close $marker
    puts "saved $saved"
    return
  }
}
write_db $saved
puts "saved $saved"
