source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# MEASURED AREA
# Flops are counted at the area of their scan twins, which the swap after
# the floorplan puts in, and taps at one per four reaches in each row, with
# one more for the row ends.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFF([HL])QNx([0-9])} $name {SDF\1x\2} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# OUTLINE
# The core is fixed in the settings. The taps follow from its rows, and the
# planned utilization is reported against it.
set rows [expr {$core_height / $row_height}]
set tap_estimate [expr {$rows * (ceil($core_width / (4.0 * $tap_reach)) + 1) * $tap_area}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "measured cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set figures [area_figures]
dict set figures scan_cell_area_um2 [format %.1f $cell_area]
dict set figures planned_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($core_width * $core_height)}]]
write_figures $figures
save_stage
