set stage_corners {slow fast}
set stage_after_tree 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/report_stage.tcl
source $flow_dir/scan_rules.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each chain keeps its clock, its length and its ports. The flops of one
# clock are dealt out again among that clock's chains.
set handle [open $build_dir/scan_chains_placed.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict set chain_clocks $chain $clock
  dict lappend chain_members $chain $name
}
close $handle

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
}

# Each flop as {instance x y leaf arrival}, in microns and ps. The arrival is
# the earliest over the loaded corners, the fast one, where hold is tightest.
proc flop_entry {inst} {
  global dbu
  set box [$inst getBBox]
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_leaf $inst] [get_property $pin arrival_min_rise]]
}

set entries {}
dict for {chain members} $chain_members {
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: no instance $name"
    }
    set entry [flop_entry $inst]
    dict set entries $name $entry
    dict lappend clock_flops [dict get $chain_clocks $chain] $entry
  }
}

# SCAN HOLD AND WIRE
# Hold slack at every SI pin against the hold margin, and the length of the
# links from flop to flop.
proc scan_figures {chains} {
  global hold_margin
  set short 0
  set worst 1e30
  set wire 0.0
  set cross 0
  foreach order $chains {
    set previous ""
    foreach entry $order {
      set slack [get_property [sta::db_to_sta_pin [[lindex $entry 0] findITerm SI]] slack_min]
      set worst [expr {min($worst, $slack)}]
      if {$slack < $hold_margin} {
        incr short
      }
      if {$previous ne ""} {
        set wire [expr {$wire + abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
        if {[lindex $entry 3] ne [lindex $previous 3]} {
          incr cross
        }
      }
      set previous $entry
    }
  }
  return [list $short [format %.1f $worst] [format %.0f $wire] $cross]
}
set stitched [lmap members [dict values $chain_members] {lmap name $members {dict get $entries $name}}]
lassign [scan_figures $stitched] before_short before_worst before_wire before_cross

# DEAL THE FLOPS OUT
# A clock's flops are cut in two across the longer side, again and again,
# with each part holding the sizes of its chains. Flops sort by the centre
# of their leaf group first, so a group is cut only where a chain must end.
proc group_centres {flops axis} {
  set sums {}
  foreach entry $flops {
    dict lappend sums [lindex $entry 3] [lindex $entry $axis]
  }
  set centres {}
  dict for {leaf values} $sums {
    dict set centres $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $centres
}

proc deal_flops {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap entry $flops {lindex $entry 1}]
  set ys [lmap entry $flops {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set centres [group_centres $flops $axis]
  set keyed [lmap entry $flops {list [dict get $centres [lindex $entry 3]] [lindex $entry 3] [lindex $entry $axis] $entry}]
  # lsort is stable, so the last key sorted comes first
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]
  set sorted [lmap item $keyed {lindex $item 3}]
  set half [expr {[llength $sizes] / 2}]
  set first [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  return [concat [deal_flops [lrange $sorted 0 [expr {$first - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
                 [deal_flops [lrange $sorted $first end] [lrange $sizes $half end]]]
}

# ORDER BY ARRIVAL
# The chain takes whole leaf groups from the latest mean arrival to the
# earliest, so that a link between groups captures no later than it
# launches. Groups within the tolerance of the latest one left count as
# equal, and of those the nearest comes next, which keeps the links short.
# Inside a group the flops follow the nearest neighbour.
proc order_chain {flops x y tolerance} {
  set groups {}
  foreach entry $flops {
    dict lappend groups [lindex $entry 3] $entry
  }
  dict for {leaf members} $groups {
    set count [llength $members]
    dict set arrivals $leaf [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 4}]] / $count}]
    dict set centres $leaf [list [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / $count}] \
                                 [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / $count}]]
  }
  set order {}
  while {[dict size $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $groups] {dict get $arrivals $leaf}]]
    set next ""
    foreach leaf [dict keys $groups] {
      if {[dict get $arrivals $leaf] < $latest - $tolerance} {
        continue
      }
      lassign [dict get $centres $leaf] centre_x centre_y
      set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      if {$next eq "" || $distance < $nearest} {
        set next $leaf
        set nearest $distance
      }
    }
    set members [dict get $groups $next]
    dict unset groups $next
    while {[llength $members]} {
      set best 0
      set nearest 1e30
      set index 0
      foreach entry $members {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $nearest} {
          set best $index
          set nearest $distance
        }
        incr index
      }
      set entry [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $entry
      lassign $entry inst x y
    }
  }
  return $order
}

set first_stages [synchronizer_first_stages $build_dir/synth/synchronizers.txt]

# PORT ENDS
# scan_in[i] reaches the chain through its port buffer, and the port buffer
# of scan_out[i] takes the last QN.
proc port_ends {chain} {
  set block [ord::get_db_block]
  set in_buffer ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {$in_buffer ne "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_in\[$chain\] does not feed a single port buffer"
      }
      set in_buffer [$iterm getInst]
    }
  }
  set out_buffer [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  return [list $in_buffer [[$in_buffer findITerm Y] getNet] $out_buffer]
}

set chains {}
dict for {clock flops} $clock_flops {
  set numbers [lsort -integer [lmap {chain chain_clock} $chain_clocks {
    expr {$chain_clock eq $clock ? $chain : [continue]}}]]
  set sizes [lmap chain $numbers {llength [dict get $chain_members $chain]}]
  foreach chain $numbers part [deal_flops $flops $sizes] {
    lassign [port_ends $chain] in_buffer
    lassign [$in_buffer getLocation] x y
    set order [order_chain $part [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $scan_order_tolerance]
    set order [end_off_first_stage $order $first_stages]
    dict set chains $chain $order
  }
}

# STITCH AGAIN
# Every SI leaves its net first. Each SI then takes the QN net of the flop
# before it, so buffers and inverters that repair put on the old links lose
# their loads and go.
set old_nets {}
dict for {chain order} $chains {
  foreach entry $order {
    set pin [[lindex $entry 0] findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
}
dict for {chain order} $chains {
  lassign [port_ends $chain] in_buffer previous out_buffer
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "[$inst getName] has no QN net"
    }
  }
  set pin [$out_buffer findITerm A]
  lappend old_nets [[$pin getNet] getName]
  $pin disconnect
  $pin connect $previous
  lassign [[lindex $order end 0] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
}
set cells_before [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
set removed [expr {$cells_before - [llength [$block getInsts]]}]
puts "removed $removed cells left on the old links"

detailed_placement
check_placement
estimate_parasitics -placement

# RECORD
# scan-sim and the floorplan check of the routed design read this record.
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set position 0
  foreach entry $order {
    puts $record "$chain\t$position\t[dict get $chain_clocks $chain]\t[[lindex $entry 0] getName]"
    incr position
  }
  puts [format "chain %2d  %-8s %5d flops  ends on %s" $chain [dict get $chain_clocks $chain] [llength $order] \
    [[lindex $order end 0] getName]]
}
close $record

# FIGURES
# A link whose capture flop's clock comes later than its launch flop's by
# more than the tolerance counts as late.
lassign [scan_figures [dict values $chains]] after_short after_worst after_wire after_cross
set late 0
dict for {chain order} $chains {
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    if {[lindex $capture 3] ne [lindex $launch 3] && [lindex $capture 4] > [lindex $launch 4] + $scan_order_tolerance} {
      incr late
    }
  }
}
set figures [dict merge [area_figures] [timing_figures]]
dict for {chain order} $chains {
  dict lappend lengths [dict get $chain_clocks $chain] [llength $order]
}
dict for {clock sizes} $lengths {
  dict set figures chains_$clock "[llength $sizes] of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
}
dict set figures scan_cells_removed $removed
dict set figures scan_links_between_groups "$after_cross (stitched $before_cross)"
dict set figures scan_links_late $late
dict set figures scan_wire_um "$after_wire (stitched $before_wire)"
dict set figures scan_hold_short "$after_short (stitched $before_short)"
dict set figures scan_hold_worst_ps "$after_worst (stitched $before_worst)"
write_figures $figures
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock > $report_dir/$stage.hold.rpt
save_stage
