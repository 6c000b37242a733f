# The flow's synthesis script, run with the inner stages written out for the
# equivalence checker. The stages do not change the netlist.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
