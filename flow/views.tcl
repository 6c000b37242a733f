# One session for each mode and corner, so that no view mixes the delays of
# two corners or the constraints of two modes.
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set design $::env(DESIGN)
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
file mkdir $view_dir

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Written from constraints without set_driving_cell (Makefile), since a
# model writer may count the clock port's driving cell into every arc. Here a
# functional view at SS written with the driving cells differed from this one
# only in its library name (runs/18_handoff.rst), so this guards against other
# writers only.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The parasitics are the final DEF's extraction (flow/extract.tcl), the same
# for every mode and corner.
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $view_name $view_dir/$view_name.lib

# Corner-free views, once. The constraints of both modes go into the views
# folder as they stand (Makefile), not rewritten here, so that no mode reads
# the other's settings.
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/$design.v
}
