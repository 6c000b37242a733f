source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 strap them, and the M8 and M9 mesh
# carries the block supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M8 M9} {
  lassign [set strap_$layer] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The V6 and V7 arrays of the M5 to M8 stack need 45 nm between cuts, and
# V8 needs the wider pitch, or the layout deck fails where the router's
# checker does not.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_M8_M9

# MACRO GRID
# The core M5 straps run over the macros and take their M4 supply pins.
define_pdn_grid -name macros -macro -cells [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# TAPS
source $flow_dir/taps.tcl
set taps [place_taps $tap_cell $tap_reach]
puts "$taps taps within $tap_reach um of every point of every well"
global_connect

# CHECKS
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

set figures [area_figures]
write_figures $figures
save_stage
