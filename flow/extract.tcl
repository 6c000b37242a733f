# Parasitics of the routed block for the views and the hand-off, extracted as
# sign-off extracts them: OpenROAD's extractor on the final DEF, with the
# kit's rules and the kit's via resistances. The layout tool's own extractor
# gives other wire models, and the port slacks that the chip top would time
# on them differ from sign-off's by up to 18 ps, so it is not used here.
# One extraction serves every corner, since the kit has one set of rules.
set design $::env(DESIGN)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so the extractor
# would count every via as a short. The kit's via resistances (its RC
# settings, in kilohms) go into the database's cut layers; the top cut, for
# which the kit gives none, takes the value of the cut below it.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $handle]
close $handle
set tech [ord::get_db_tech]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text]
if {![llength $vias]} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {- cut kohm} $vias {
  [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}
set below 0
for {set level 1} {[set layer [$tech findLayer V$level]] ne "NULL"} {incr level} {
  if {[$layer getResistance] == 0} {
    $layer setResistance $below
  }
  set below [$layer getResistance]
  puts "via V$level: [format %.1f $below] ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
