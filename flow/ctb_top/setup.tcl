# Top settings

# Design
set design ctb_top
set rtl_files {
  rtl/ctb_pkg.sv
  rtl/ctb_sync2.sv
  rtl/ctb_reset_sync.sv
  rtl/ctb_clock_gate.sv
  rtl/ctb_clock_mux.sv
  rtl/ctb_fifo_ram.sv
  rtl/rx_front.sv
  rtl/packet_fifo.sv
  rtl/port_reader.sv
  rtl/port_stats.sv
  rtl/ctb_port.sv
  rtl/ctb_bank_ram.sv
  rtl/outstanding_table.sv
  rtl/frame_tracker.sv
  rtl/lane_merge.sv
  rtl/frame_buffer.sv
  rtl/read_sequencer.sv
  rtl/reg_port.sv
  rtl/clock_reset.sv
  rtl/ctb_top.sv
}
set blackboxes {fakeram_256x128 fakeregfile_64x64 ctb_port}
set clock_period_ps 1000
set sdc_func constraints/ctb_top.func.sdc
set sdc_shift constraints/ctb_top.shift.sdc

# Floorplan
# The die comes from the stack below, so utilization and aspect ratio only give the first outline.
set utilization 30
set aspect_ratio 0.5
set core_margin 4.05
set macro_halo 0.5
set pin_layer M5
set min_layer M2
set top_layer M7
set tap_distance 25
set strap_pitch 5.4

# Die, width twice its height
# The size is the one built at RTL freeze (124,750 um2), and the floorplan stops if the stack from south to north no longer fits in it.
set die_size {499.5 249.75}
set band_height 16.0
set strip_height 12.0

# Partitions in a row along the south edge
set partition_master ctb_port
set partition_pattern {^u_port(\d)$}
set partition_gap 12.0

# Bank row, pairs mirrored around their pin channels
set bank_master fakeram_256x128
set bank_pattern {gen_column\D*(\d+)\D+gen_slot\D*(\d+)}
set bank_channel 15.0

# West edge pins
set pin_layer_west M4

# Power grid above M6
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m8_width 1.6
set grid_m8_pitch 10.0
set grid_m9_width 1.6
set grid_m9_pitch 10.0
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.55
set place_setup_margin 50

# Spare cells
set spare_cells {
  inverter INVx1_ASAP7_75t_R 2 buffer BUFx2_ASAP7_75t_R 2 nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2 mux2 AO22x1_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_area_percent 1.5
set spare_tile_um 40.0
set spare_macros {partition ctb_port bank fakeram_256x128}
set spare_regions {
  partition_row {bank_x0 core_y0 core_x1 partition_y1}
  band {bank_x0 partition_y1 core_x1 bank_y0}
  bank_row {bank_x0 bank_y0 core_x1 bank_y1}
  north {bank_x0 bank_y1 core_x1 core_y1}
  west {core_x0 core_y0 bank_x0 core_y1}
}

# Clock tree
set clock_min_layer M4
set cts_setup_margin 30
set hold_margin 10
set slew_margin 40

# Scan
set scan_domains {core_clk}
set scan_chain_count 8
set scan_band_um 2.7
set scan_chain_starts {
  u_port0/scan_out[0] u_port0/scan_out[1] u_port1/scan_out[0] u_port1/scan_out[1]
  u_port2/scan_out[0] u_port2/scan_out[1] u_port3/scan_out[0] u_port3/scan_out[1]
}
set scan_start_clock core_clk
set scan_order_script flow/ctb_top/scan_order.tcl

# Core tree
# LVT clock buffers and gates, because the datapath branch sets the core_clk insertion against its limit
set partition_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 100.0
set spine_offset 3.0
set root_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_fanout 20
set clock_gate_span 30
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 50
set delay_cell BUFx4_ASAP7_75t_R
set delay_step 30.0
set balance_cell HB2xp67_ASAP7_75t_R
set balance_step 40.0
set clock_balance_window 25.0
set bank_clock_buffer BUFx4_ASAP7_75t_R
set ungated_leaf_cell BUFx4_ASAP7_75t_R
# In shift the receive registers lead the top's register mean by at least this much at every corner, so that the MAC inputs
# meet hold there: at a 20 ps lead aimed at SS alone they came 28 ps after the mean at FF (runs/, Shift window of the partition).
set shift_receive_lead 40.0

# Routing
set route_adjustments {M2 0.25 M3 0.15 M4 0.2 M5 0.15 M6 0.2 M7 0.15}
set route_setup_margin 40

# Routed-database ECO
set eco_slew_margin 10
set latch_clock_buffer BUFx4_ASAP7_75t_L
# xe_tready fans out across the read sequencer, and hold buffers on its net slowed its setup paths by 375 ps once routed,
# so its hold is repaired at each missing endpoint instead (runs/, Shift window of the partition).
set eco_hold_held_out {xe_tready}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Layout
set hard_macros {ctb_port}

# Partition views
# The common settings read each corner's late view of the partition. Its early view, with the shortest clock-to-output
# paths, is read here for minimum delays, so that hold repair at the top starts from the partition's early arcs.
if {[info exists partition_build]} {
  foreach corner $corners {
    set early_view $partition_build/ctb_port_${corner}_early.lib
    if {[file exists $early_view]} {
      read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] -min $early_view
    }
  }
}
