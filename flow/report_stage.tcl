# Stage figures: cells, area, utilization, threshold mix, and slack by clock
# at the loaded corner. Each line is "name value" for the run records.

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set physical 0
  set fill 0
  set slvt 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      if {[$master getType] eq "CORE_SPACER"} {
        incr fill
      } else {
        incr physical
        set physical_area [expr {$physical_area + $area}]
      }
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die [$block getDieArea]
  dict set figures instances [expr {$cells + $physical + [llength [macro_insts]]}]
  dict set figures cells $cells
  dict set figures taps $physical
  if {$fill} {
    dict set figures fill_cells $fill
  }
  dict set figures macros [llength [macro_insts]]
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures macro_area_um2 [format %.1f $macro_area]
  dict set figures die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  dict set figures core_area_um2 [format %.1f $core_area]
  if {$core_area > 0} {
    dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  }
  if {$cells > 0} {
    dict set figures slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  }
  return $figures
}

proc clock_slack {clock delay} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr count
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return [list $worst $total $count]
}

proc timing_figures {} {
  set figures {}
  set setup_worst 1e30
  set setup_total 0.0
  set hold_worst 1e30
  set hold_total 0.0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_slack $name max] worst total count
    # forwarded clocks launch and capture nothing
    if {$worst eq "none"} {
      continue
    }
    dict set figures setup_wns_${name}_ps [format_slack $worst]
    dict set figures setup_tns_${name}_ps [format %.1f $total]
    dict set figures setup_failing_${name} $count
    if {$worst ne "none"} {
      set setup_worst [expr {min($setup_worst, $worst)}]
    }
    set setup_total [expr {$setup_total + $total}]
    lassign [clock_slack $name min] worst total count
    dict set figures hold_wns_${name}_ps [format_slack $worst]
    dict set figures hold_tns_${name}_ps [format %.1f $total]
    dict set figures hold_failing_${name} $count
    if {$worst ne "none"} {
      set hold_worst [expr {min($hold_worst, $worst)}]
    }
    set hold_total [expr {$hold_total + $total}]
  }
  if {[info exists ::stage_corners] && [llength $::stage_corners] > 1} {
    foreach corner $::stage_corners {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
          dict set figures ${kind}_wns_${corner}_ps [format_slack [get_property [lindex $paths 0] slack]]
        }
      }
    }
  }
  dict set figures setup_wns_ps [format_slack $setup_worst]
  dict set figures setup_tns_ps [format %.1f $setup_total]
  dict set figures hold_wns_ps [format_slack $hold_worst]
  dict set figures hold_tns_ps [format %.1f $hold_total]
  return $figures
}

# Liberty's limits at every loaded corner. The flow's timer skips nets held
# constant by case analysis, which sign-off checks, so the scan_en tree shows
# here only under the shift constraints.
proc limit_figures {} {
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

proc format_slack {value} {
  if {$value eq "none" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

proc write_figures {figures} {
  global report_dir stage
  set out [open $report_dir/$stage.txt w]
  puts $out "== $stage"
  dict for {name value} $figures {
    puts $out [format "%-28s %s" $name $value]
  }
  close $out
}
