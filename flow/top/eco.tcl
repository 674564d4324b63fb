# rel_top timing and slew ECO on the routed database, at the slow corner
# The flow repairs with its own constraints, which leave the reset bypass of capture mode
# untimed: sign-off then found rst_n to rel_ready 3 ps short at SS in capture mode, and one pin
# 7 ps over the 320 ps slew limit (run rel_top_route_6). This stage repairs with the capture
# mode's constraints on extracted parasitics and routes every signal net again from its guides.
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/route_check.tcl
source flow/top/clocks.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
set block [ord::get_db_block]
read_views $setup_corner 0
read_liberty [slice_liberty $setup_corner]
set ::clock_tree_built 1
read_sdc constraints/rel_top_capture.sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

proc report_slack {label} {
  puts [format "slack %s %s capture: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $::setup_corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Guides for every net again: the hold sessions ahead of this stage add and move cells on the
# detailed route's extraction and leave the guides as routed.
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/6_4_congestion.rpt

# Extracted parasitics from a session of their own, placement estimates for the nets that the
# hold sessions made
# Extraction drops the router's patches from the database in memory, and routed again after
# it, the top had 375,000 markers in the first pass. Without estimates, a chain of hold buffers
# on the reset bypass was timed with no wire, and the ECO's repair left setup 27 ps short of what
# the route gave (-18.3 ps at SS into s_axil_arready). Global route estimates stop the repair on
# a placement buffer's net (RSZ-0074).
estimate_parasitics -placement
read_spef $::env(IN_SPEF)
report_slack extracted

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Slew, then setup
set eco_setup_margin 10
global_route -start_incremental
# A trial build of commit 86443b7 still left one pin 5.6 ps over 320 ps at SS in sign-off with a
# margin of 10%, on a 70 um net from an AO21x1; the ECO keeps the placement stages' 20%.
set eco_slew_margin 20
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
# With spare groups in, without buffer removal: in such a trial build, removing a buffer stopped
# the incremental global route with GRT-0703 (no route segment at a pin).
if {[llength [get_cells -quiet spare_*]] > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $eco_setup_margin
}
report_slack repaired

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on a new, resized or moved cell, and the nets of the router's last markers
set touched {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set markers {}
if {[file exists $::env(ROUTE_DRC)]} {
  set handle [open $::env(ROUTE_DRC)]
  foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $name $net; lappend markers $name }
  }
  close $handle
}
puts "eco: [dict size $touched] nets on changed cells or markers ([llength [lsort -unique $markers]] from markers)"
global_route -end_incremental

# Every signal wire goes, the guides stay
# With only those nets' wires taken out, detailed routing stopped at a scan flop's SE pin that
# had no access point (DRT-1231) on a net that was not touched, in two runs out of three.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $::env(REPORT_DIR)/6_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
reroute_markers $::env(REPORT_DIR)/6_4_eco_drc.rpt $route_end_iteration
global_connect
check_placement -verbose

# Markers and open nets after the ECO
check_routing eco $::env(REPORT_DIR)/6_4_eco_drc.rpt $::env(OUT_DB)

write_db $::env(OUT_DB)
