# The final DEF comes from the saved database in a session of its own, so
# it holds exactly what was saved.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
file mkdir [file dirname $::env(FINAL_DEF)]
write_def $::env(FINAL_DEF)
write_db [file rootname $::env(FINAL_DEF)].odb
