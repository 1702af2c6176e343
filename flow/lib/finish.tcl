# Final database and layout

load_stage 5_route
set block_db [ord::get_db_block]

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Draw the routed layout without the power grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/6_final.png

# Extract parasitics and report timing at each loaded corner
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_sdc $sdc_func
report_to 6_final_timing.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Write a KLayout technology file that names the LEFs by their full paths
# The platform's file gives them relative to the DEF's folder, and a DEF read from elsewhere then loses its vias.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_list [concat [list $tech_lef] $cell_lefs [lmap macro $kit_macros {file normalize $lef_dir/$macro.lef}]]
if {[info exists hard_macros]} {
  foreach macro $hard_macros {
    lappend lef_list $partition_build/$macro.lef
  }
}
set lef_entries [join [lmap lef $lef_list {format "<lef-files>%s</lef-files>" [file normalize $lef]}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $platform/KLayout]</base-path>" technology
set channel [open $build/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# Stream the GDS from the DEF and the kit's cell layouts
# The SRAM abstracts have no layout, so their cells stay empty and are allowed to.
set cell_gds [lmap vt $vt_list {
  format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform [string map {VT ""} $vt]
}]
# A level that holds hardened blocks, named by hard_macros in its settings, merges each block's own GDS.
if {[info exists hard_macros]} {
  foreach macro $hard_macros {
    lappend cell_gds [file normalize $partition_build/6_final.gds]
  }
}
set ::env(GDS_ALLOW_EMPTY) [join $kit_macros |]
exec klayout -zz -rd design_name=$design \
  -rd in_def=[file normalize $build/6_final.def] \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=[file normalize $build/klayout.lyt] \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "streamed $build/6_final.gds"
