# Cell picture of the placed top

# Write the placement as DEF for KLayout
set def_file $build/3_place.def
write_def $def_file

# Draw cell outlines only, so the standard cells stand out against the macros
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $kit_macros {string cat $lef_dir/$macro.lef}] \
  [list [file normalize $partition_lef]]]
set picture $reports/3_place_cells.png
exec env DEF=$def_file PNG=$picture LEFS=[join $lefs] SHOW=OUTLINE WIDTH=1200 \
  $::env(PYTHON_EXE) flow/ctb_top/layout_image.py >@ stdout 2>@ stderr
file delete $def_file
puts "drew $picture"
