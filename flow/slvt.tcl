# SLVT CAP
# Repair spends SLVT freely where timing misses. Cells beyond the limit go
# back to LVT, those with the most slack first; LVT has the same pins.
proc cap_slvt {limit} {
  set db [ord::get_db]
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int($limit * $cells)}]
  puts [format "SLVT %d of %d cells, %d over the limit" [llength $slvt] $cells [expr {max(0, $excess)}]]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst $slvt {
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst $twin]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    [lindex $entry 1] swapMaster [lindex $entry 2]
  }
}

# CLOCK GATES ON LATE ENABLES
# A register gate sits above the tree that it drives, so its enable closes
# earlier than its registers' D pins by that tree's delay as well as by its
# own setup. Repair leaves the gates alone. A gate whose enable misses the
# margin takes the SLVT cell of its drive, whose enable setup at SS is 43 ps
# against 52 ps for LVT and 69 ps for RVT. The macro gates, held by the tree
# trial, stay as chosen.
proc fast_gates {margin} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx[0-9]+_ASAP7_75t_(R|L)$} $name] || [$inst isDoNotTouch]} {
      continue
    }
    set enable [get_pins [get_full_name [sta::db_to_sta_inst $inst]]/ENA]
    set slack [get_property $enable slack_max]
    if {$slack ne "INF" && $slack < $margin} {
      $inst swapMaster [$db findMaster [regsub {_(R|L)$} $name _SL]]
      incr swapped
    }
  }
  puts "clock gates to SLVT for their enables: $swapped"
}
