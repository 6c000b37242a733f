set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_propagated_clock [all_clocks]

# FILL
# Every row is filled, so the wells and rails run unbroken.
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database is saved first.
save_stage

# EXTRACTED TIMING AT SS AND FF
# These figures are read as sign-off reads them, from the extracted wires.
extract_for_timing
set figures [dict merge [area_figures] [timing_figures] [limit_figures]]
write_figures $figures
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -corner slow -format full_clock > $report_dir/$stage.hold_slow.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock > $report_dir/$stage.hold.rpt
