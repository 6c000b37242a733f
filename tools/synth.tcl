# SETTINGS FROM MAKE
set top $env(DESIGN)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)

# SOURCES
read_rtl -top $top -ignore_assertions {*}$env(RTL_FILES)

# Registers stay as written so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# The constraints source the sign-off helper, which lies outside the tree
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC)

synthesize -effort $env(SYNTH_EFFORT)

# REPORTS AND NETLIST
report_results
report_cell_usage -flat
write_netlist -flat $out_dir/$top.v
