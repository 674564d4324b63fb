# rel_top detailed route
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/route_check.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(REPORT_DIR)/6_3_route_drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
reroute_markers $::env(REPORT_DIR)/6_3_route_drc.rpt $route_end_iteration

# Antennas on the routed wires
set antenna_count [check_antennas -report_file $::env(REPORT_DIR)/6_3_antenna.rpt]
puts "antenna: $antenna_count nets over the limit"

# Open nets and markers
check_routing route $::env(REPORT_DIR)/6_3_route_drc.rpt $::env(OUT_DB)

write_db $::env(OUT_DB)
