# Settings of laypnr's repair for the functional ECO on the routed database,
# sourced by flow/eco.tcl just before its setup repair (ECO_REPAIR_HOOK).
#
# With its default price, laypnr's repair_timing stopped 3 ps short of the
# release's setup goal on the admission paths of xlate (RSZ-9933: "further
# steps gained less than they cost ... 1 % of the period is worth 2.8 % of
# area"). -area_per_period is the percent of cell area that 1 % of the period
# is worth; 10 is the lowest value that laypnr's help gives for a core with
# room. The ECO touches a few hundred cells, and the cell area goal of
# 20,000 um2 leaves about 440 um2 on the layout with fixed pins.
set_opt_config -area_per_period 10
