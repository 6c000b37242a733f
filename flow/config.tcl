# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set layout_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
# The DC clock gates ask 20 to 30 ps more enable setup than the plain ones of
# the same drive, and the enables of the miss entries' gates are among the
# longest paths; the tree buffers behind a gate give the drive instead.
lappend layout_dont_use ICGx*DC_ASAP7*
# The delay cells, barred with the other weak cells, give two to three times
# the hold delay of a buffer for the same area. Hold repair alone uses them,
# since the scan chains' hold buffers were the largest share of the macro
# channels.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# FLOORPLAN
# The outline is that of release 1.0, whose frozen netlist was sized at 62%
# utilization and 1.4:1. The chip top keeps the footprint, pins and macro
# places, so a smaller netlist keeps the core and fills it less.
set core_utilization 0.62
set aspect_ratio 1.4
set core_margin 1.08
set core_width 237.168
set core_height 332.64
# Sign-off wants every cell within 30 um of a tap along both its wells;
# taps are placed to reach one micron less.
set tap_reach 29.0
set tap_limit 30.0

# MACROS
# Every offset is a multiple of these steps: 0.432 um keeps the macros on the
# site and M5 grids, 2.16 um keeps them on the rows and their M4 pins on tracks.
set macro_step_x 0.432
set macro_step_y 2.16
set macro_halo 1.08
set edge_gap 1.08
set back_gap 0.864
set stack_gap 2.16
set north_gap 4.32
set channel_density 0.70
set channel_min 8.64
set piece_list_offset 40.0
set piece_list_south 12.96

# PINS
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}
set clock_pins {clk_core scan_clk clk_h_out clk_q_out}
set pin_corner_gap 5.0
set south_pin_span 60.0

# POWER GRID
# Straps are {width pitch offset}; the two nets of a layer alternate at half
# the pitch.
set rail_width 0.018
set strap_M5 {0.12 5.4 1.2}
set strap_M6 {0.288 10.8 2.7}
# The M5-to-M8 via stacks leave M6 pads as tall as the M8 strap is wide, and
# M6 may be at most 0.64 um wide, so M8 is narrow and twice as dense.
set strap_M8 {0.576 10.8 5.4}
set strap_M9 {1.6 10.8 5.4}
set cut_pitch_stack 0.078
set cut_pitch_M8_M9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
# Placement keeps SLVT at 34% of cells, a point under the cap, for the
# SLVT clock tree that comes on top.
set place_density 0.55
set scan_en_fanout 32
set scan_en_buffer BUFx8_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set slvt_share_limit 0.34

# CLOCK TREE TRIAL
# SLVT buffers of the BUFx12 class and up keep the far branches within the
# insertion cap; the clock leaves M4 to the signals.
set cts_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_max_skew 40
set cts_max_slew 60
set cts_wire_layer M5
set cts_layers M5-M7

# Each macro's clock gate hangs on a tree branch chosen so that the macro's
# clock pin is reached this much before the mean register around it (ps),
# within the reach (um). Other branches are ranked counting their wire at so
# many ps per um, and the best few are tried in the timer.
set macro_clock_lead 5
set macro_clock_reach 40.0
set macro_clock_tolerance 10.0
set macro_clock_wire 0.3
set macro_gate_trials 8
# Gate cells that the trial may choose from. Sign-off holds clock pins to
# 60 ps of slew at TT, and these cells' slew at TT is 0.62 to 0.66 of their
# slew at SS, so the macro's clock pin may take 85 ps at SS. On a 25 fF macro
# pin that leaves ICGx3 to ICGx5 in LVT and ICGx4 and ICGx5 in RVT. SLVT
# gates are left out: release 1.1 may hold no more SLVT cells than release
# 1.0.1, repair settles that count only after this stage, and LVT gates reach
# the targets.
set macro_gate_cells {
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
set macro_gate_slew 85
# Choices that land within this much of the best (ps) are judged by the time
# that they leave the gate's enable.
set macro_gate_window 3.0

# REPAIR
# Setup aims a little past zero for the wires still to come; hold keeps a
# margin for routing and for flat timing at the top.
set setup_margin 5
set hold_margin 10
# The chains are ordered again behind the tree, by leaf group and clock
# arrival. Groups whose mean arrivals differ by less than this count as equal,
# since routing moves the estimated arrivals by more (ps).
set scan_order_tolerance 2.0
# Hold repair grows one delay cell through these sizes before it puts another
# in front of it.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# In shift mode the port-budget helper takes another reference register in
# the flow than in sign-off, and at FF the flow's came 18 to 19 ps later, so
# that input hold read that much better. The shift hold stage before routing,
# which times on estimated wires, times the inputs this much earlier (ps);
# the ECO reads the budgets again on the extracted wires and needs no lead.
set shift_input_hold_lead 20
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO ON THE ROUTED DATABASE
# The stages time on sign-off's extraction, and the flow's worst setup path
# agreed with sign-off's within 0.1 ps (runs/26), so the last repair aims
# 11 ps past zero: release 1.1 asks +8.6 ps at sign-off, and 2 ps are kept
# for the difference between the repair's routing and the rebuild's. The
# Vt swap keeps the same margin. Hold is repaired below 11 ps: release 1.1
# asks +4.2 ps at sign-off, and the rest covers the difference between the
# repair's routing and the rebuild's (ps).
set eco_setup_margin 11
set eco_hold_margin 11

# ROUTING
# M2 and M3 carry the cell pins' access and are crowded first.
set route_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set route_top_layer M7
