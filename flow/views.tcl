# One session for each corner, so that no view mixes the delays of two.
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
file mkdir $view_dir

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Written without set_driving_cell, whose cell would count into every arc
# of the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The timer sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Corner-free views, once. The constraints of both modes go into the views
# folder as they stand (Makefile), not rewritten here, so that no mode reads
# the other's settings.
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/$design.v
}
