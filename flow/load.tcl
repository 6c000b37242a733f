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

# HOLD REPAIR
# Each endpoint short of the hold margin first gets one delay cell of the
# delay it needs: a cell is put in front of it and grown a size at a time
# through delay_cells, and only a cell grown to the largest size gets another
# in front of it. An endpoint that already has a delay cell of its own from
# an earlier stage grows that cell. A step that takes the endpoint's setup
# slack below the setup margin, or below what it had, is taken back. Repair
# then pads what is left, such as output ports, only up to the margin: on
# its own it also pads ends that meet the margin, and at global routing that
# strung about 4,800 buffers for 120 ends that missed.
proc repair_hold {margin {setup_margin ""}} {
  if {$setup_margin eq ""} {
    set setup_margin $::setup_margin
  }
  unset_dont_use $::hold_cells
  insert_delay_cells $margin $setup_margin
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::hold_cells
}

proc delay_cell_size {inst} {
  return [lsearch -exact [lmap cell $::delay_cells {regsub {_(R|L|SL)$} $cell {}}] \
    [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]]
}

proc output_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# A delay cell that drives exactly one pin
proc own_delay_cell {inst} {
  return [expr {$inst ne "" && [delay_cell_size $inst] >= 0 && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2}]
}

# Endpoints are found anew each round, since a cell at one load of a net
# speeds up the others a little.
proc insert_delay_cells {margin setup_margin} {
  set db [ord::get_db]
  set largest [expr {[llength $::delay_cells] - 1}]
  set setup_before {}
  set left_alone {}
  set inserted 0
  set grown 0
  for {set round 0} {$round < 2 * [llength $::delay_cells]} {incr round} {
    set steps {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin is_port] || [dict exists $left_alone $name]} {
        continue
      }
      if {![dict exists $setup_before $name]} {
        dict set setup_before $name [get_property $pin slack_max]
      }
      set iterm [sta::sta_to_db_pin $pin]

      # the first cell of the string in front of the endpoint that can grow
      set head [output_driver $iterm]
      while {[own_delay_cell $head] && [delay_cell_size $head] == $largest} {
        set before [output_driver [$head findITerm A]]
        if {![own_delay_cell $before]} {
          break
        }
        set head $before
      }

      if {[own_delay_cell $head] && [delay_cell_size $head] < $largest} {
        set old_master [[$head getMaster] getName]
        set vt [regsub {.*_} $old_master {}]
        set bigger [regsub {_[A-Z]+$} [lindex $::delay_cells [expr {[delay_cell_size $head] + 1}]] _$vt]
        $head swapMaster [$db findMaster $bigger]
        lappend steps [list $name grow $head $old_master]
        incr grown
      } else {
        set load [expr {[own_delay_cell $head] ? [$head findITerm A] : $iterm}]
        set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [list [sta::db_to_sta_pin $load]] \
          -buffer_name hold_delay -net_name hold_delay_net]
        lappend steps [list $name insert [sta::sta_to_db_inst $cell] {}]
        incr inserted
      }
    }
    if {![llength $steps]} {
      break
    }

    # take back what cost setup
    set undone 0
    foreach step $steps {
      lassign $step name kind inst old_master
      if {[get_property [get_pins $name] slack_max] >= min($setup_margin, [dict get $setup_before $name])} {
        continue
      }
      if {$kind eq "grow"} {
        $inst swapMaster [$db findMaster $old_master]
        incr grown -1
      } else {
        remove_buffers [$inst getName]
        incr inserted -1
      }
      dict set left_alone $name 1
      incr undone
    }
    puts [format "delay cells, round %d: %d steps, %d taken back for setup" $round [llength $steps] $undone]
  }
  puts "delay cells: $inserted put in, $grown grown a size"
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

# Extracted wires reach the timer only through a SPEF file. The stages time
# on OpenROAD's extraction of the stage's DEF (flow/extract.tcl), the one that
# sign-off and the views use, run as a process of its own: the layout tool's
# own extractor read the long nets' capacitance about a tenth lower, so that
# the worst path came out 9 ps better than in sign-off and hold at FF up to
# 10 ps better, while with OpenROAD's SPEF the same timer agreed with
# sign-off within 0.1 ps (runs/26). The kit has one set of rules, which every
# loaded corner reads.
proc extract_for_timing {} {
  global build_dir stage flow_dir
  set def $build_dir/$stage.extract.def
  set spef $build_dir/$stage.spef
  set log $build_dir/logs/$stage.extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(TIMING_EXTRACT) $flow_dir/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed (log $log): $message"
  }
  file delete $def
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef (log $log)"
  }
  if {[info exists ::stage_corners] && [llength $::stage_corners] > 1} {
    foreach corner $::stage_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  # The port budgets count from the mean clock arrival at the registers, and
  # the SDC picks its reference register when it is read. Read before the
  # extraction, on wires without parasitics, it took registers that came
  # late on the extracted tree: input hold read 9 ps better than sign-off at
  # FF (rx_data[429]: +12.9 against +3.8 ps) and input setup 6 ps worse at
  # SS. Read again here, the flow's figures on that input were +4.1 and
  # +143.8 ps against sign-off's +3.8 and +144.0, and -1.2 against -1.0 ps
  # in shift mode (runs/27).
  if {[info exists ::stage_after_tree] && $::stage_after_tree} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }
}
