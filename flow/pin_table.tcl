# The table of fixed pins: a dict from port name to {layer x1 y1 x2 y2} in
# database units. Comment lines start with #; any other line that is not six
# fields is an error, as is a port named twice.
proc read_pin_table {path} {
  set handle [open $path]
  set table [dict create]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $handle
      error "$path:$number: [llength $fields] fields, 6 expected"
    }
    set name [lindex $fields 0]
    if {[dict exists $table $name]} {
      close $handle
      error "$path:$number: $name named twice"
    }
    dict set table $name [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $table]} {
    error "$path: no pins"
  }
  return $table
}
