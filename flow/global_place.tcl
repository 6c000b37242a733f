source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# A first placement by wire length alone; the scan chains are stitched on it.
global_placement -density $place_density

set figures [area_figures]
write_figures $figures
save_stage
