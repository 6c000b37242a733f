source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set centre [expr {$die_width / 2}]
set half_span [expr {$south_pin_span / 2}]

# INTERFACES
# name, edge, port patterns; clocks, resets and test pins share the south
# centre window of flow/pins.tcl
set interfaces {
  receive  west  {rx_*}
  host     east  {host_*}
  ats      north {ats_*}
  control  north {axil_*}
  clocks   south {clk_core scan_clk clk_h_out clk_q_out}
  resets   south {rst_*}
  test     south {scan_mode scan_en scan_in* scan_out*}
}
proc interface_of {name} {
  foreach {interface edge patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $interface $edge]
      }
    }
  }
  return {}
}

# PIN PLACES
set failures {}
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    set straps 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr straps
      }
    }
    lappend supplies [list $name [$bterm getSigType] [lsort -unique $layers] $straps]
    continue
  }

  set expected [interface_of $name]
  if {$expected eq ""} {
    lappend failures "$name belongs to no interface"
    continue
  }
  lassign $expected interface expected_edge

  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] placed pin shapes, not 1"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set edge none
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  if {$edge ne $expected_edge} {
    lappend failures [format "%s (%s) is on the %s edge at %.3f %.3f, expected %s" $name $interface $edge $x $y $expected_edge]
  } elseif {$edge eq "south" && abs($x - $centre) > $half_span} {
    lappend failures [format "%s (%s) is at x %.3f, outside the south centre %.3f to %.3f" \
      $name $interface $x [expr {$centre - $half_span}] [expr {$centre + $half_span}]]
  }

  set along [expr {$edge in {west east} ? $y : $x}]
  set bus $name
  set bit -
  regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit
  lappend pins [dict create name $name direction [string tolower [$bterm getIoType]] interface $interface \
    edge $edge layer $layer x $x y $y along $along bus $bus bit $bit]
}

# ORDER ALONG EACH EDGE
# West and east count from south to north, north and south from west to east.
set ordered {}
foreach edge {west east north south none} {
  set on_edge [lmap pin $pins {expr {[dict get $pin edge] eq $edge ? [list [dict get $pin along] $pin] : [continue]}}]
  set position 0
  foreach pin [lmap entry [lsort -real -index 0 $on_edge] {lindex $entry 1}] {
    dict set pin order [incr position]
    lappend ordered $pin
  }
}

# BUS BIT ORDER
# Each bit's place among the bits of its bus along the edge, from 0.
set buses [dict create]
foreach pin $ordered {
  if {[dict get $pin bit] ne "-"} {
    dict lappend buses [dict get $pin bus] $pin
  }
}
set bus_rows {}
set bus_place [dict create]
dict for {bus bits} $buses {
  set place 0
  set ascending 1
  set descending 1
  set last -1
  foreach pin $bits {
    set bit [dict get $pin bit]
    dict set bus_place [dict get $pin name] $place
    if {$last >= 0} {
      if {$bit < $last} {
        set ascending 0
      }
      if {$bit > $last} {
        set descending 0
      }
    }
    set last $bit
    incr place
  }
  set order [expr {$ascending ? "ascending" : ($descending ? "descending" : "interleaved")}]
  set first [lindex $bits 0]
  set alongs [lmap pin $bits {dict get $pin along}]
  lappend bus_rows [format "%-16s %5d  %-5s %9.3f %9.3f  %s" $bus [llength $bits] [dict get $first edge] \
    [tcl::mathfunc::min {*}$alongs] [tcl::mathfunc::max {*}$alongs] $order]
}

# SUMMARY BY INTERFACE
set summary {}
lappend summary [format "die %.3f x %.3f um, south centre %.3f to %.3f um" $die_width \
  [expr {[$die dy] / double($dbu)}] [expr {$centre - $half_span}] [expr {$centre + $half_span}]]
lappend summary ""
lappend summary [format "%-9s %5s %5s %5s  %-5s %9s %9s  %s" interface pins in out edge from_um to_um layers]
foreach {interface edge patterns} $interfaces {
  set members [lmap pin $ordered {expr {[dict get $pin interface] eq $interface ? $pin : [continue]}}]
  if {![llength $members]} {
    lappend failures "interface $interface has no pins"
    continue
  }
  set directions [lmap pin $members {dict get $pin direction}]
  set inputs [llength [lsearch -all $directions input]]
  set outputs [llength [lsearch -all $directions output]]
  set alongs [lmap pin $members {dict get $pin along}]
  set layer_count [dict create]
  foreach pin $members {
    dict incr layer_count [dict get $pin layer]
  }
  set layers [join [lmap {layer count} [lsort -stride 2 -index 0 $layer_count] {string cat $layer: $count}] " "]
  lappend summary [format "%-9s %5d %5d %5d  %-5s %9.3f %9.3f  %s" $interface [llength $members] $inputs $outputs \
    [lsort -unique [lmap pin $members {dict get $pin edge}]] \
    [tcl::mathfunc::min {*}$alongs] [tcl::mathfunc::max {*}$alongs] $layers]
}
foreach supply $supplies {
  lassign $supply name type layers straps
  lappend summary [format "%-9s %5d %5s %5s  %-5s %9s %9s  %s" [string tolower $type] 1 - - core - - "$name $straps straps on $layers"]
}
lappend summary ""
lappend summary "Positions along the edge run from south to north on the west and east edges and from west to"
lappend summary "east on the north and south edges."
lappend summary ""
lappend summary [format "%-16s %5s  %-5s %9s %9s  %s" bus width edge from_um to_um "bit order"]
set summary [concat $summary [lsort $bus_rows]]
lappend summary ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend summary "FAIL $failure"
  }
} else {
  lappend summary "PASS [llength $ordered] signal pins placed on the edges of their interfaces"
}

# FILES
set handle [open $::env(PIN_SUMMARY) w]
puts $handle [join $summary \n]
close $handle

set handle [open $::env(PIN_ORDER) w]
puts $handle [join $summary \n]
puts $handle ""
puts $handle [format "%-18s %-6s %-9s %-5s %-5s %9s %9s %5s %4s %4s" pin dir interface edge layer x_um y_um order bit place]
foreach pin $ordered {
  set place [expr {[dict exists $bus_place [dict get $pin name]] ? [dict get $bus_place [dict get $pin name]] : "-"}]
  puts $handle [format "%-18s %-6s %-9s %-5s %-5s %9.3f %9.3f %5d %4s %4s" [dict get $pin name] [dict get $pin direction] \
    [dict get $pin interface] [dict get $pin edge] [dict get $pin layer] [dict get $pin x] [dict get $pin y] \
    [dict get $pin order] [dict get $pin bit] $place]
}
close $handle

puts [join $summary \n]
if {[llength $failures]} {
  error "[llength $failures] pins unplaced or off their edge"
}
