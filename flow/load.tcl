set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
# A stage that repairs hold sets ::stage_corners to {slow fast}. The macros
# have a typical view only, which both corners take, derated.
if {[info exists ::stage_corners] && [llength $::stage_corners] > 1} {
  define_corners {*}$::stage_corners
  dict set corner_libs slow $::env(CELL_LIBS)
  dict set corner_libs fast $::env(FAST_CELL_LIBS)
  dict set corner_libs typical $::env(TYP_CELL_LIBS)
  foreach corner $::stage_corners {
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# CONSTRAINTS
# Behind the clock tree the port budgets count from the propagated arrival
# at the port registers, so the constraints are read with the tree built.
if {[info exists ::stage_after_tree] && $::stage_after_tree} {
  set ::clock_tree_built 1
}
# The constraints carry every derate that sign-off applies, the macros' too.
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

proc save_stage {} {
  global build_dir stage
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Extracted wires reach the timer only through a SPEF file, and without one
# it sees no wires at all. The kit has one set of rules, which every loaded
# corner reads.
proc extract_for_timing {} {
  global build_dir stage
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef $build_dir/$stage.spef
  write_spef $spef
  if {[info exists ::stage_corners] && [llength $::stage_corners] > 1} {
    foreach corner $::stage_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
