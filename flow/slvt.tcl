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
