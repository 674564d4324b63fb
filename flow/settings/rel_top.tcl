# rel_top implementation settings

set design rel_top
set thread_count 8

# partition views
set slice_design rel_slice
set slice_view_dir build/rel_slice_views
set slice_view_sdc flow/top/slice_view.sdc
set slice_lef $slice_view_dir/$slice_design.lef
proc slice_liberty {corner} {
  return $::slice_view_dir/${::slice_design}_$corner.lib
}
set slice_count 8

# synthesis
set synth_corner SS
set synth_period_ps 1250

# floorplan
# The partitions stand in a row; the channels between them hold only their keep-outs.
set core_margin 2.16
set slice_halo 2.16
set slice_channel [expr {2 * $slice_halo}]
# partition origins on a common multiple of the site and the M5 track
set partition_grid 0.432
set slice_pin_order flow/rel_slice.pins
set pin_layer_vertical M5
set pin_length 0.240
set north_pin_pitch 0.192
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7
# The trunk ran on M4 through the top's logic, and coupling slowed its inner branches by up
# to 75 ps at the fast corner; from M5 up it runs on M6.
set min_clock_routing_layer M5

# south channel: one port buffer under each slice pin
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_density 0.2

# north strip: the top's logic, gathered over the middle quarter of the row
set strip_span 0.25
set strip_utilization 0.3
# scan flops, repeaters, north port buffers and hold buffers
set strip_growth 1.4
# The strip is fixed at the height sized so for release 1.2, so that a small change of the top's
# logic leaves the die and its power grid as they are; the floorplan stage stops if the top's
# logic needs more than strip_utilization_max of the strip's rows over the middle quarter.
set north_strip_height 12.420
set strip_utilization_max 0.35

# middle stages: fixed at the middle of each half row, one slot a register
set stage_utilization 0.3

# clock trunk: a buffer at each node of the tree and about every segment between, fixed in
# the strip's top row; taps from its root and its first split
# Every clock cell is SLVT. In RVT the trunk brought the partitions' clock pins to 526 ps at SS,
# and every slice-edge path paid 5% of that twice in derates.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_segment 110
set tap_buffer BUFx4_ASAP7_75t_SL
set clock_gate_cell ICGx5_ASAP7_75t_SL
set lockup_slot_cell DLLx3_ASAP7_75t_R
set register_clock_divider u_clock_reset.reg_clock_divider_reg

# scan: the divider stays off the chains
set scan_off [list $register_clock_divider]
set sync_first_stages {*_sync.first_stage_reg}

# power grid
# Bumps alternate VDD and VSS on a checkerboard. Under each bump column runs a VDD and a
# VSS strap on M9, so that every bump lands on a strap of its net.
set signoff_config signoff/rel_top.toml
set bump_pitch 50.0
set bump_size 16.0
set rail_width 0.018
# The drop analysis feeds a partition's whole current in at the middle of its M6 straps, so the
# straps above must spread it from there. With 0.544 um M7 every 5.4 um, 1.6 um M8 and M9 and
# 48 mW a partition, sign-off read 2.94% (VDD) against 1.8%, and our own estimate 2.87%. More M7
# did most, M9 and M8 the rest. Over the partitions M7 is nearly all supply, in straps of 0.544 um
# every 1.35 um: the deck allows M7 640 nm wide at most, and 1.088 um straps broke that rule
# (M7.W.2) where sign-off read 1.51% and 1.33%. This grid's estimate reads 1.52% and 1.48%. Over
# the strip M7 stays at 0.544 um every 5.4 um, because there dense straps' via stacks down to M2
# blocked the top's logic and global routing took 948 s against 86 s.
set m7_width 0.544
set m7_pitch 5.4
set slice_m7_width 0.544
set slice_m7_pitch 1.35
set m8_width 2.0
set m8_pitch 5.4
set m9_width 4.0
set m9_pair_spacing 8.0
# M6 to M7 and M8 to M9 cuts at the deck's spacing, in the stacks from the rails too
set m6_m7_cut_pitch 0.078
set rail_stack_columns 2
set m8_m9_cut_pitch 0.114

# placement
set flow_sdc constraints/rel_top_flow.sdc
set place_density 0.5
set place_padding 1
# Nets of 160 um between repair buffers went to M2 and M3 in detailed routing and reached 470 ps
# edges at SS, against 320 ps and a clean estimate: wires are cut at 100 um, and slew and
# capacitance keep a fifth in hand.
set slew_margin 20
set cap_margin 20
set max_wire_length 100
# Routed and extracted, the second route lost 18 ps of setup and 11 ps of hold at SS against
# the global route's estimate, so both repairs keep 20 ps in hand.
set setup_slack_margin 20

# clock tree
# One corner a session: with two loaded, the register clock got the slow corner's latency up
# to its divider at the fast one, and 230 ps less than sign-off's at the slow one. The tree
# is balanced and setup repaired at the slow corner, hold at both.
set setup_corner SS
set hold_corners {SS FF}
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M6
set clock_slew_ss 80
# The top's registers meet the partitions' mean register. The delay cells that bring them
# there are SLVT like the trunk, so that both scale alike from SS to FF.
set delay_buffer BUFx4_ASAP7_75t_SL
# About one hold buffer a scan hop at the fast corner: 3,400 buffers, the default cap, were
# not enough at a 10 ps margin.
set hold_slack_margin 20
set hold_buffer_percent 40

# global route
set routing_layer_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set antenna_iterations 3

# detailed route
set route_end_iteration 40

# fill, decaps first
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# drop estimate of the top's grid
# A partition is taken to draw 20 mW until its own sign-off run gives its power. The
# specification's share for the top's grid is 1.8% of the supply.
set slice_power_estimate 0.020
set supply_voltage 0.7
set drop_budget_pct 1.8
