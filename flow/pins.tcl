source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre [expr {$die_width / 2}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# CLOCK PINS, south centre
# The core clock takes the middle track and the other clocks sit beside it,
# so the tree root and the forwarded clocks start at the centre.
set step 1.92
foreach port $clock_pins offset {0 -1 1 2} {
  place_pin -pin_name $port -layer M5 -location [list [expr {$centre + $offset * $step}] 0] -force_to_die_boundary
}

# WEST, receive, below the region macros
set region_bottom $die_height
foreach inst [macro_insts] {
  if {[string match u_region* [$inst getName]]} {
    set region_bottom [expr {min($region_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set_io_pin_constraint -pin_names [ports_like rx_*] \
  -region left:[format %.3f $pin_corner_gap]-[format %.3f [expr {$region_bottom - $pin_corner_gap}]]

# EAST, host write
set_io_pin_constraint -pin_names [ports_like host_*] \
  -region right:[format %.3f $pin_corner_gap]-[format %.3f [expr {$die_height - $pin_corner_gap}]]

# NORTH, ATS and control
set_io_pin_constraint -pin_names [ports_like {ats_* axil_*}] \
  -region top:[format %.3f $pin_corner_gap]-[format %.3f [expr {$die_width - $pin_corner_gap}]]

# SOUTH CENTRE, resets and test
set half [expr {$south_pin_span / 2}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp [ports_like {rst_* scan_*}] ^([join $clock_pins |])$] \
  -region bottom:[format %.3f [expr {$centre - $half}]]-[format %.3f [expr {$centre + $half}]]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance $pin_corner_gap

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

set figures [area_figures]
dict set figures ports [llength [$block getBTerms]]
write_figures $figures
save_stage
