# rel_top global route and repair on its parasitics at the slow corner
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $setup_corner 0
read_liberty [slice_liberty $setup_corner]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

proc report_slack {label} {
  puts [format "slack %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $::setup_corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Layer adjustments
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_groups routed $setup_corner
report_slack routed

# Slew and capacitance on routed wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_2_congestion_design.rpt

# Setup, then hold; the fast corner's hold follows in a session of its own
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_slack_margin
# A first hold pass can stop after one round (RSZ-0064) and a second one goes on.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent $hold_buffer_percent
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_slack_margin - 1} break
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_2_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
report_slack repaired
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DB)
