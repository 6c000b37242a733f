source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

# FIXED PINS
# The chip top keeps the block's pins, so every port takes the shape that it
# had in release 1.0.1 (flow/pin_places.tsv, written from that release's final
# DEF by scripts/pin_places.py): the same layer and the same corners. The
# sides, the south centre of the clocks, the layers and the track grid of the
# pins are those that the floorplan check asks for, and it compares each pin
# with the table again on the placed and routed designs.
source $flow_dir/pin_table.tcl
set tech [ord::get_db_tech]
set table [read_pin_table $flow_dir/pin_places.tsv]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $table $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $table $name] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  dict unset table $name
}
if {[llength $missing]} {
  error "ports without a row in pin_places.tsv: [llength $missing], [lrange $missing 0 9]"
}
if {[dict size $table]} {
  error "rows of pin_places.tsv without a port: [dict size $table], [lrange [dict keys $table] 0 9]"
}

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
