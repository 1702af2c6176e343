# Partition macros and pins

# Find the packet FIFO SRAMs
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rams [lsort [lmap inst [$block_db getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]]
if {[llength $rams] != 4} {
  error "expected four fakeregfile_64x64, found [llength $rams]"
}
set ram_master [[$block_db findInst [lindex $rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# Place the SRAMs as a 2 x 2 block in the middle band
# The left column is mirrored so that both columns' pins face the channel between them.
# Both columns start 1.316 um past the strap offset, so that the strap pairs on either side of a column lie 1.064 um from its edges,
# just outside macro_halo, and feed the rails of the rows beside the SRAMs; with straps inside the halo those rows were fed from one side only.
# The channel is therefore the narrowest whole number of strap pitches that holds macro_channel.
set strap_x [expr {$core_margin + 0.3 + 1.316}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set column_pitch [expr {ceil(($ram_width + $macro_channel) / $strap_pitch) * $strap_pitch}]
set left_x [expr {$center_x - ($column_pitch + $ram_width) / 2}]
set left_x [expr {$strap_x + round(($left_x - $strap_x) / $strap_pitch) * $strap_pitch}]
set right_x [expr {$left_x + $column_pitch}]
set lower_y [expr {$center_y - $macro_gap / 2 - $ram_height}]
set lower_y [expr {$core_margin + round(($lower_y - $core_margin) / 0.27) * 0.27}]
set upper_y [expr {$lower_y + $ram_height + $macro_gap}]
set upper_y [expr {$core_margin + round(($upper_y - $core_margin) / 0.27) * 0.27}]
set slots [list \
  [list $left_x $lower_y MY] \
  [list $left_x $upper_y MY] \
  [list $right_x $lower_y R0] \
  [list $right_x $upper_y R0]]
foreach ram $rams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation
}

# Keep global placement out of the pin channel between the SRAM columns
# Every SRAM pin faces this channel, and logic placed in it left global routing 1,856 overflows around the SRAM block.
set channel_box [list \
  [expr {round(($left_x + $ram_width) * $dbu)}] [expr {round($lower_y * $dbu)}] \
  [expr {round($right_x * $dbu)}] [expr {round(($upper_y + $ram_height) * $dbu)}]]
set channel_blockage [odb::dbBlockage_create $block_db {*}$channel_box]
$channel_blockage setSoft

# Find ports by name in bit order
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place the MAC pins on the south edge, data in bit order on both sides of rx_clk
set south_west [ports_matching rx_rst_n rx_tvalid rx_tlast rx_tuser rx_tkeep*]
set south_data [ports_matching rx_tdata*]
set half [expr {[llength $south_data] / 2}]
set south_low [lrange $south_data 0 [expr {$half - 1}]]
set south_high [lrange $south_data $half end]
set_io_pin_constraint -region bottom:0-[expr {$die_width * 0.2}] -pin_names $south_west
set_io_pin_constraint -region bottom:[expr {$die_width * 0.2}]-[expr {$die_width * 0.48}] -pin_names $south_low
set_io_pin_constraint -region bottom:[expr {$die_width * 0.48}]-[expr {$die_width * 0.52}] -pin_names rx_clk
set_io_pin_constraint -region bottom:[expr {$die_width * 0.52}]-$die_width -pin_names $south_high
foreach group [list $south_west $south_low $south_high] {
  set_io_pin_constraint -group -order -pin_names $group
}

# Place the top-facing pins on the north edge
# Beats leave in bit order on both sides of core_clk, above the SRAM channel; control and statistics lie to each side.
set north_west [ports_matching scan_mode scan_enable scan_in* cfg_* stat_addr* stat_rdata* core_rst_n]
set beat_data [ports_matching beat_data*]
set half [expr {[llength $beat_data] / 2}]
set north_low [concat [ports_matching beat_turn beat_valid beat_index* beat_slot* beat_source*] [lrange $beat_data 0 [expr {$half - 1}]]]
set north_high [lrange $beat_data $half end]
set north_east [ports_matching pkt_* scan_out*]
set_io_pin_constraint -region top:0-[expr {$die_width * 0.2}] -pin_names $north_west
set_io_pin_constraint -region top:[expr {$die_width * 0.2}]-[expr {$die_width * 0.48}] -pin_names $north_low
set_io_pin_constraint -region top:[expr {$die_width * 0.48}]-[expr {$die_width * 0.52}] -pin_names core_clk
set_io_pin_constraint -region top:[expr {$die_width * 0.52}]-[expr {$die_width * 0.8}] -pin_names $north_high
set_io_pin_constraint -region top:[expr {$die_width * 0.8}]-$die_width -pin_names $north_east
foreach group [list $north_west $north_low $north_high $north_east] {
  set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
