# Flow common settings

set block $::env(BLOCK)
set stage $::env(STAGE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$block"}]
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

# Pick threshold voltages and corners
set vt_list [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT LVT"}]
# Repair after the tree needs the fast corner too, since hold binds there
set default_corners [expr {$stage in {cts route} ? "SS FF" : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $default_corners}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Name kit files
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set kit_macros {fakeregfile_64x64 fakeram_256x128}

# Silence the kit's known Liberty warning
source $platform/liberty_suppressions.tcl

# Read Liberty, standard cells first so that ps and fF are the units
proc corner_libs {corner} {
  global vt_list lib_dir
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libs $corners] {
    read_liberty $lib
  }
}

# Read SRAM views, which exist only at the typical corner
foreach macro $kit_macros {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  } else {
    read_liberty $lib_dir/$macro.lib
  }
}

# Read the hardened partition views at the top, from a snapshot folder if PARTITION_BUILD names one
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/ctb_port"}]
set partition_lef $partition_build/ctb_port.lef
if {$block eq "ctb_top"} {
  foreach corner $corners {
    set view $partition_build/ctb_port_$corner.lib
    if {![file exists $view]} {
      continue
    }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# Load and save stage databases
proc set_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_netlist {netlist top} {
  global tech_lef cell_lefs kit_macros lef_dir partition_lef block
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $lef_dir/$macro.lef
  }
  if {$block eq "ctb_top" && [file exists $partition_lef]} {
    read_lef $partition_lef
  }
  read_verilog $netlist
  link_design $top
  set_rc
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  set_rc
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Write a short report to the build folder
proc report_to {file script} {
  global reports
  tee -file $reports/$file [list uplevel #0 $script]
}
