# Run under the GUI, which waits at the first error: every failure exits.
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)

  # Cells and macros only, since the supply mesh would cover them
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.6 $::env(IMAGE_FILE)
} message]} {
  puts "Error: $message"
  exit 1
}
exit
