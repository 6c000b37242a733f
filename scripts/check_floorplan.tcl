# The placed or routed design and the flow's settings held to the floorplan
# and scan targets. Every rule prints PASS or FAIL; the run exits 1 on any miss.
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $flow_dir/report_stage.tcl

set dbu [$block getDbUnitsPerMicron]
set failed 0
set out [open $report_dir/$stage.txt w]

# OPEN ITEMS
# A miss listed in signoff/pending as STAGE_RULE (check_floorplan_routed_utilization,
# say) is reported as open and does not fail the run. A listed rule that
# passes fails, so that the list is kept true.
set pending {}
set handle [open [file join $flow_dir .. signoff pending]]
foreach row [split [read $handle] \n] {
  if {[regexp {^([^#\s:]+)\s} $row -> key]} {
    lappend pending $key
  }
}
close $handle

proc rule {name ok detail} {
  global failed out pending stage
  set listed [expr {"${stage}_$name" in $pending}]
  if {$ok && $listed} {
    set verdict FAIL
    set detail "$detail (listed in signoff/pending, but passes)"
  } elseif {$ok} {
    set verdict PASS
  } elseif {$listed} {
    set verdict OPEN
  } else {
    set verdict FAIL
  }
  set text [format "%-4s %-26s %s" $verdict $name $detail]
  puts $text
  puts $out $text
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set ratio [expr {$die_height / $die_width}]
rule outline [expr {abs($ratio - 1.4) <= 0.01 && $aspect_ratio == 1.4}] \
  [format "%.3f x %.3f um, height over width %.3f, setting %s" $die_width $die_height $ratio $aspect_ratio]
# The core is release 1.0's, sized at 62% for its netlist, and stays fixed.
set core_ok [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001
                   && abs($die_width - $core_width - 2 * $core_margin) < 0.001}]
rule fixed_outline $core_ok \
  [format "core %.3f x %.3f um, setting %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
set figures [area_figures]
set utilization [dict get $figures utilization_pct]
# A smaller netlist fills the fixed core less, so there is no floor. Placement
# may add 4 points to the 62% sizing, and the tree, the repair behind it and
# the hold buffers of the routed design may take it to the 70% that the
# channels are sized for, and no further.
set utilization_ceiling [expr {[string match *routed* $stage] ? 70.0 : 66.0}]
rule utilization [expr {$core_utilization == 0.62 && $utilization <= $utilization_ceiling}] \
  "$utilization% of the fixed core (sized at 62% for release 1.0, at most $utilization_ceiling%), setting $core_utilization"
set dc_gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx*DC_* [[$inst getMaster] getName]]} {
    lappend dc_gates [$inst getName]
  }
}
rule no_dc_gates [expr {[llength $dc_gates] == 0}] \
  "[llength $dc_gates] DC clock gates[expr {[llength $dc_gates] ? ", such as [lindex $dc_gates 0]" : ""}]"
set slvt [dict get $figures slvt_pct]
rule slvt_share [expr {$slvt <= 35.0}] "$slvt% of [dict get $figures cells] cells, limit 35%"

# The ceiling is the cell count of the locked limits, which fill cells do not
# count against.
set ceiling 0
set limits [open [file join $flow_dir .. signoff rbt.limits.toml]]
regexp -line {^cells\s*=\s*([0-9]+)} [read $limits] -> ceiling
close $limits
set instances [dict get $figures instances]
rule instance_count [expr {$ceiling > 0 && $instances <= $ceiling}] \
  "$instances instances ([dict get $figures cells] cells, [dict get $figures taps] taps, [dict get $figures macros] macros), limit $ceiling"

# MACROS
set macros [macro_insts]
set bad_orient {}
set off_grid {}
set outside {}
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origins [$m4_grid getGridY]
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orient "[$inst getName] $orient"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  # every M4 pin centre on a track
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && [lsearch -exact -integer -sorted $m4_origins $y] < 0} {
      lappend off_grid "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
}
set bank_numbers {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    lappend bank_numbers $bank
  }
}
set bank_count [llength [lsort -unique $bank_numbers]]
set expected [expr {14 + 2 * $bank_count}]
rule macro_count [expr {[llength $macros] == $expected && $bank_count >= 4 && $bank_count <= 8}] \
  "[llength $macros] macros for $bank_count banks, expected $expected"
rule macro_orientation [expr {![llength $bad_orient]}] "pins on a vertical edge, R0 or MY only [lrange $bad_orient 0 3]"
rule macro_in_core [expr {![llength $outside]}] [lrange $outside 0 3]
rule macro_pins_on_tracks [expr {![llength $off_grid]}] "M4 pin centres on M4 tracks [lrange $off_grid 0 3]"

# Pins face a channel: the next macro in the pins' direction, overlapping in
# height, faces back across at least the least channel.
set not_facing {}
set narrow {}
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set east [expr {[$inst getOrient] eq "MY"}]
  set best ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $other]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best gap other
  set faces_back [expr {[$other getOrient] eq ($east ? "R0" : "MY")}]
  if {!$faces_back} {
    lappend not_facing [$inst getName]
  } elseif {[um $gap] < $channel_min + 2 * $macro_halo - 0.001} {
    lappend narrow "[$inst getName] [format %.3f [um $gap]]"
  } elseif {$east} {
    set other_box [$other getBBox]
    lappend channels [list [$box xMax] [expr {max([$box yMin], [$other_box yMin])}] \
      [$other_box xMin] [expr {min([$box yMax], [$other_box yMax])}]]
  }
}
rule macros_face_channels [expr {![llength $not_facing]}] "[llength $channels] channel spans [lrange $not_facing 0 3]"
rule channel_width [expr {![llength $narrow]}] "at least [expr {$channel_min + 2 * $macro_halo}] um [lrange $narrow 0 3]"

# KEEP-OUTS AND CHANNEL DENSITY
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
set channel_area [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
  # fill cells take no part in the channel density
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lset channel_area $index [expr {[lindex $channel_area $index] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    incr index
  }
}
rule macro_keep_out [expr {![llength $intruders]}] "no cell within $macro_halo um of a macro [lrange $intruders 0 3]"
set densest 0.0
set index 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set usable [expr {([um [expr {$x2 - $x1}]] - 2 * $macro_halo) * [um [expr {$y2 - $y1}]]}]
  set densest [expr {max($densest, [lindex $channel_area $index] / $usable)}]
  incr index
}
rule channel_density [expr {$densest <= $channel_density}] [format "densest channel %.1f%%, limit %.0f%%" [expr {100 * $densest}] [expr {100 * $channel_density}]]

# WELL TAPS
source $flow_dir/taps.tcl
set gaps [well_gaps $tap_limit]
set short_rows [lsort -unique [lmap gap $gaps {lindex $gap 0}]]
set worst 0.0
foreach gap $gaps {
  set worst [expr {max($worst, [lindex $gap 2])}]
}
set row_count [llength [$block getRows]]
rule tap_reach [expr {![llength $gaps] && $row_count}] \
  [format "%d of %d rows with a point of a well over %.1f um from a tap, worst %.1f um %s" \
    [llength $short_rows] $row_count $tap_limit $worst [lmap row [lrange $short_rows 0 3] {$row getName}]]

# PIN SIDES
set centre [expr {[$die dx] / 2}]
set span [expr {round($south_pin_span / 2 * $dbu)}]
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach shape [[lindex [$bterm getBPins] 0] getBoxes] {
    dict set layers [[$shape getTechLayer] getName] 1
  }
  switch -glob -- $name {
    rx_* {set ok [expr {[$box xMin] == [$die xMin]}]}
    host_* {set ok [expr {[$box xMax] == [$die xMax]}]}
    ats_* - axil_* {set ok [expr {[$box yMax] == [$die yMax]}]}
    clk_* - rst_* - scan_* {set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= $span}]}
    default {set ok 0}
  }
  if {!$ok} {
    lappend wrong $name
  }
}
rule pin_sides [expr {![llength $wrong]}] "rx west, host east, ats and axil north, clk rst scan south centre [lrange $wrong 0 5]"
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set offset [um [expr {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $centre)}]]
rule clock_pin_centre [expr {$offset <= 1.0}] [format "clk_core %.3f um from the centre of the south edge" $offset]

# FIXED PINS
# Every signal pin has the one shape that flow/pin_places.tsv gives it, the
# pins of release 1.0.1, and no row of the table is left without a port.
source $flow_dir/pin_table.tcl
set table [read_pin_table $flow_dir/pin_places.tsv]
set rows [dict size $table]
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {![dict exists $table $name] || $shapes ne [list [dict get $table $name]]} {
    lappend moved $name
  }
  dict unset table $name
}
rule pins_fixed [expr {![llength $moved] && ![dict size $table]}] \
  "[llength $moved] ports off their place of flow/pin_places.tsv [lrange $moved 0 3], [dict size $table] of $rows rows without a port"

# ROUTING LAYERS
set pin_layers [lsort [dict keys $layers]]
set high_signal [lsearch -all -inline -regexp $pin_layers {^M[89]$}]
rule signal_layers [expr {$signal_layers eq "M2-M7" && [lsearch -regexp $clock_layers {M[89]}] < 0 && ![llength $high_signal]}] \
  "signals $signal_layers, clock $clock_layers, pins on $pin_layers"
set power_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict set power_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
rule supply_pins [expr {[dict keys $power_layers] eq "M9"}] "block supply pins on [dict keys $power_layers]"
set signal_on_power 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr signal_on_power
  }
}
rule power_only_special [expr {$signal_on_power == 0}] "special wiring carries supplies only"

# Every routed wire and via of a signal or clock net, M1 to M7 by the
# specification. A placed design has no wires yet.
set wire_layers {}
set high_nets {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set layers {}
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
  if {[llength [lsearch -all -inline -not -regexp [dict keys $layers] {^M[1-7]$}]]} {
    lappend high_nets [$net getName]
  }
  set wire_layers [dict merge $wire_layers $layers]
}
set wire_layers [lsort [dict keys $wire_layers]]
rule signal_wire_layers [expr {![llength $high_nets]}] [expr {$routed_nets ? \
  "$routed_nets routed nets on $wire_layers [lrange $high_nets 0 3]" : "not routed"}]

# SCAN CHAINS
# The chains are ordered again behind the clock tree, so the placed design
# has a record of its own.
set chain_file $::env(CHAIN_RECORD)
set chains {}
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock name
    dict lappend chains $chain [list $clock $name]
  }
  close $handle
}
rule chain_count [expr {[dict size $chains] == 16}] "[dict size $chains] chains in $chain_file"

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
rule full_scan [expr {![llength $plain_flops]}] "$scan_flops scan flops, [llength $plain_flops] others [lrange $plain_flops 0 3]"

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The net behind buffers and inverters that repair put in, with the parity
# of the inverters passed
proc through_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

source $flow_dir/scan_rules.tcl
set first_stages [synchronizer_first_stages $build_dir/synth/synchronizers.txt]

set mixed {}
set broken {}
set ends_on_sync {}
set seen 0
set lengths {}
dict for {chain members} $chains {
  set clocks [lsort -unique [lmap member $members {lindex $member 0}]]
  set actual {}
  foreach member $members {
    set inst [$block findInst [lindex $member 1]]
    if {$inst eq "NULL"} {
      lappend broken "$chain missing [lindex $member 1]"
      continue
    }
    set pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "is_register_clock"]
    lappend actual {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  set actual [lsort -unique $actual]
  if {[llength $clocks] != 1 || [llength $actual] != 1 || $actual ne $clocks} {
    lappend mixed "$chain $actual"
  }
  dict lappend lengths [lindex $clocks 0] [llength $members]
  incr seen [llength $members]

  # stitched links, from scan_in to scan_out
  set expected [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set inst [$block findInst [lindex $member 1]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[through_buffers [[$inst findITerm SI] getNet]] ne [through_buffers $expected]} {
      lappend broken "$chain at [lindex $member 1]"
      break
    }
    set expected [[$inst findITerm QN] getNet]
  }
  set out_net [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_net ne [through_buffers $expected]} {
    lappend broken "$chain at scan_out"
  }
  set last [$block findInst [lindex $members end 1]]
  if {$last eq "NULL"} {
    lappend ends_on_sync "$chain missing [lindex $members end 1]"
  } elseif {[dict exists $first_stages [$last getName]]} {
    lappend ends_on_sync "$chain [$last getName]"
  }
}
rule chain_domains [expr {![llength $mixed]}] "each chain within one clock [lrange $mixed 0 3]"
rule chain_links [expr {![llength $broken] && [dict size $chains]}] "scan_in to SI, QN to SI, QN to scan_out [lrange $broken 0 3]"
rule chain_cover [expr {$seen == $scan_flops}] "$seen flops in chains of $scan_flops"
set unbalanced {}
dict for {clock sizes} $lengths {
  if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    lappend unbalanced "$clock $sizes"
  }
}
rule chain_balance [expr {![llength $unbalanced] && [dict size $lengths]}] "lengths within one flop per clock: $lengths"
# Finding no first stage fails the rule, since every synchronizer has one.
rule chain_ends [expr {![llength $ends_on_sync] && [dict size $first_stages] && [dict size $chains]}] \
  "no chain ends on one of [dict size $first_stages] synchronizer first stages [lrange $ends_on_sync 0 3]"

set enable [[$block findBTerm scan_en] getNet]
set loads [llength [$enable getITerms]]
rule scan_enable_buffered [expr {$loads <= $scan_en_fanout}] "scan_en port drives $loads pins, limit $scan_en_fanout"

puts $out [expr {$failed ? "FAIL floorplan and scan" : "PASS floorplan and scan"}]
close $out
exit $failed
