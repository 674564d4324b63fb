# rel_slice implementation settings

set design rel_slice
set flow_sdc constraints/rel_slice_flow.sdc
set thread_count 8

# synthesis
set synth_corner SS
set synth_period_ps 1250

# floorplan
# Utilization counts cells and macros over the core. The synthesized area
# is taken with scan flops and five hold buffers on every macro input.
set target_utilization 0.53
set utilization_range {0.45 0.62}
set aspect_ratio 0.5
# The outline is fixed at the one sized so for release 1.2 (53% of its synthesized area), so that a
# change of the logic leaves the top's outline and power grid as they are.
set core_size {206.064 103.680}
set core_margin 2.16
set hold_buffers_per_macro_input 5
set pin_order_file flow/rel_slice.pins
set pin_layer_vertical M5
set pin_length 0.240

# filter banks, in pairs along the north edge
set bank_master fakeram_256x64
set bank_name_pattern {bank[^0-9]*([0-7])}
set bank_count 8
# a multiple of the strap step, so that both banks' pin edges fall between straps
set bank_channel 10.8
set bank_left_orientation MY
set bank_right_orientation R0

# writeback macros, in a row above their pins
set writeback_master fakeregfile_64x64
set writeback_name_pattern {wb[^0-9]*([0-4])}
set writeback_count 5
set writeback_orientation R0
set writeback_row_offset 10.8

# keep-outs
set macro_halo 2.16
set tap_distance 25

# power grid
# M5 straps are centred at 0.675 um plus multiples of 1.35 um from the core's edge, VDD and VSS
# in turn, and the floorplan puts every macro pin edge midway between two of them.
# Over the walks the drop came to 0.70% against 0.6% with 0.12 um M5 straps every 5.4 um, worst
# by the banks, where the macros' current crosses few V4 and V5 cuts; at 0.312 um it was 0.603%
# on VSS, worst at the row ends beside the writeback macros, which reach a strap only through
# up to 5 um of rail. The straps now come twice as often.
set rail_width 0.018
set strap_layers {M5 M6}
set strap_pitch {2.7 5.4}
set strap_width {0.312 0.288}
set strap_offset {0.519 0.513}
set power_pin_layer M6

# routing layers, M1 to M6 in the partition
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4
set routing_layer_adjustment 0.25

# placement
set place_density 0.60
set place_padding 1
set scan_band_height 5.4
set slew_margin 10
set cap_margin 10
set setup_slack_margin 0.0

# clock tree
# Repair sees both corners; sign-off times one at a time.
set repair_corners {SS FF}
# The deepest branch has nine stages, two of them clock gates (filter branch, row buffer
# gate). In RVT they took the mean register to 411 ps at SS, and the other branches were
# padded to match. In SLVT every stage is about a third faster.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
# The RTL's ICGx1 gates drove their trees with 190 ps edges and took the slow
# corner's insertion to 590 ps; the x5 gate is one site wider.
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_wire_layer M5
set macro_clock_pins {clk wclk rclk}
# about 60 ps at TT on the clock pins
set clock_slew_ss 80
set hold_slack_margin 15
# Delay cells for hold alone: with buffers only, the first pass hit the buffer limit (RSZ-0060).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
# At a flat 0.25 after placement M2 and M3 were 22 and 24% used and M4 to M6 under 15%,
# with no overflow. Every cell's pin access is on M2, so long wires go higher.
set routing_layer_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15}
set antenna_iterations 3

# detailed route
set route_end_iteration 40

# fill, decaps first
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
