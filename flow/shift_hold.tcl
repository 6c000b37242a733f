# Hold in shift mode: the functional constraints hold scan_en at 0, so the
# chains and the scan_en tree get no repair before this stage.
set stage_corners {slow fast}
set stage_after_tree 1
set ::env(SDC) $::env(SHIFT_SDC)
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_propagated_clock [all_clocks]
# inputs timed earlier (shift_input_hold_lead)
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$shift_input_hold_lead}] [concat $scan_ports_in $test_in]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set before [dict merge [timing_figures] [limit_figures]]

repair_design
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set figures [dict merge [area_figures] [timing_figures] [limit_figures]]
dict for {name value} $before {
  if {[string match {hold_wns*} $name] || [string match {*_violations} $name]} {
    dict set figures before_$name $value
  }
}
write_figures $figures
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock > $report_dir/$stage.hold.rpt
save_stage
