# SLVT cells go back to LVT where the extracted setup slack allows. A Vt swap
# keeps the footprint and the pins, so the routed wires stay as they are.
set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing
set before [dict merge [area_figures] [timing_figures]]

# CANDIDATES
# Cells on the clock network stay as built, because a slower tree buffer or
# clock gate would move the arrivals that the tree balanced.
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match *_ASAP7_75t_SL $name] || [string match ICG* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL"} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  lappend candidates [list $inst $master $twin]
}

proc worst_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# SWAP, MOST SLACK FIRST
# A swap stands only if every path through the cell keeps the ECO's setup
# margin, the figure that survives a rebuild at sign-off.
set ranked {}
foreach candidate $candidates {
  lappend ranked [list [worst_slack [lindex $candidate 0]] {*}$candidate]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set swapped {}
set kept 0
foreach entry $ranked {
  lassign $entry slack inst master twin
  if {$slack < $eco_setup_margin} {
    incr kept
    continue
  }
  $inst swapMaster $twin
  if {[worst_slack $inst] < $eco_setup_margin} {
    $inst swapMaster $master
    incr kept
  } else {
    lappend swapped [list $inst $master]
  }
}
puts "Vt swap: [llength $swapped] of [llength $candidates] SLVT cells to LVT, $kept kept"

# Swaps also change the load on the cells that drive them and the slew at
# the side inputs of the cells that they drive. Any path left short of the
# margin gets back the swapped cells on it, on its nets and at the side
# inputs of its cells.
foreach entry $swapped {
  dict set original [lindex $entry 0] [lindex $entry 1]
}
for {set pass 0} {$pass < 5} {incr pass} {
  set short [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 10000 -endpoint_path_count 1]
  set reverted 0
  foreach path $short {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set insts {}
        set net [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        set insts [list [$iterm getInst]]
        set net [$iterm getNet]
        foreach side [[$iterm getInst] getITerms] {
          if {[$side isInputSignal] && [$side getNet] ne "NULL"} {
            foreach driver [[$side getNet] getITerms] {
              if {[$driver isOutputSignal]} {
                lappend insts [$driver getInst]
              }
            }
          }
        }
      }
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          lappend insts [$load getInst]
        }
      }
      foreach inst $insts {
        if {[dict exists $original $inst]} {
          $inst swapMaster [dict get $original $inst]
          dict unset original $inst
          incr reverted
        }
      }
    }
  }
  puts "Vt swap: pass $pass reverted $reverted"
  if {!$reverted} {
    break
  }
}

set figures [dict merge [area_figures] [timing_figures]]
dict set figures vt_swapped [dict size $original]
dict for {name value} $before {
  if {[string match {*wns_ps} $name] || $name eq "slvt_pct"} {
    dict set figures before_$name $value
  }
}
write_figures $figures
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock > $report_dir/$stage.setup.rpt
save_stage
