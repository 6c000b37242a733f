# Instance paths of the synchronizer wrappers, for the scan stitching, which
# must not end a chain on a first stage. The modules are kept only in this
# reading; synthesis itself flattens them.
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
read_rtl -top $env(DESIGN) -ignore_assertions {*}$env(RTL_FILES)
foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
set_keep_hierarchy {*}$env(SYNC_MODULES)
link_design $env(DESIGN)
set sync_file [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical" *] {
  puts $sync_file "[get_property $cell ref_name] [get_full_name $cell]"
}
close $sync_file
