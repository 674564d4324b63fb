# rel_top hold repair at one more corner, after the tree, after global route, or on the detailed
# route's extracted parasitics ahead of the ECO
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

set corner $::env(HOLD_CORNER)
# Routed and extracted, the top's register branches came out about 20 ps slower against the
# partitions' clock pins than estimated, and ports held to the mean arrival missed hold at TT and
# FF by up to 19 ps: these sessions repair to a margin of their own.
set session_hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_slack_margin}]
set routed [info exists ::env(ROUTED)]
set extracted [info exists ::env(IN_SPEF)]
read_db $::env(IN_DB)
read_views $corner 0
read_liberty [slice_liberty $corner]
set ::clock_tree_built 1
set_wire_estimates
# The extraction ahead of the constraints, whose port budgets choose their reference register
# by its clock arrival; placement estimates for the nets that the repair makes. With the routed
# database's guides, the resizer stopped on a net as it estimated it from them (RSZ-0074).
if {$extracted} {
  estimate_parasitics -placement
  read_spef $::env(IN_SPEF)
}
# The flow's constraints, or a sign-off mode's where the clocks or port budgets differ
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $flow_sdc}]
read_sdc $hold_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

proc report_slack {label} {
  puts [format "slack %s %s%s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $::corner [expr {[info exists ::env(HOLD_SDC)] ? " [file rootname [file tail $::env(HOLD_SDC)]]" : ""}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Parasitics: the detailed route's extraction, the global routes once routed, else the placement
# with clock wires on M5
# Routed, the top's register groups came out up to 44 ps from the tree stage's estimate, and
# sign-off read hold at FF -8.8 ps at 217 endpoints after a clean route (rel_top_leafpos_1): hold
# is repaired again on the extraction of the detailed route. The ECO stage routes globally and
# then every signal net again, so the wires that the hold buffers cut are not kept. Global routes
# are not used here: with the detailed route's guides, the first hold buffer stopped on a
# placement buffer's net (RSZ-0074, route to 1 of 12 pins).
if {$extracted} {
  # read above
} elseif {$routed} {
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $::env(REPORT_DIR)/6_2_congestion_$corner.rpt
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
# The groups' arrivals are measured in the flow's own clocks
if {$hold_sdc eq $flow_sdc} {
  report_clock_groups hold $corner
}
report_slack before

# Cells as routed; only new and resized cells move in legalization
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A first hold pass can stop after one round (RSZ-0064) and a second one goes on.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $session_hold_margin -max_buffer_percent $hold_buffer_percent
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $session_hold_margin - 1} break
}
# Slew and capacitance of the nets that the hold buffers split; on the extraction, the ECO
# stage repairs them on its global routes (here repair_design stopped on the routed database's
# guides, RSZ-0074)
if {!$extracted} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
}
if {$extracted} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
} elseif {$routed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_2_congestion_hold.rpt
} else {
  detailed_placement
}
check_placement -verbose
global_connect

# Antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode, so jumpers are the only repair.
if {$extracted} {
  set added [llength [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]]
  puts "hold: $added cells added on the extracted parasitics"
} elseif {$routed} {
  set antenna_count [check_antennas]
  for {set round 0} {$antenna_count && $round < $antenna_iterations} {incr round} {
    repair_antennas -jumper_only -ratio_margin 30
    set antenna_count [check_antennas]
  }
  puts "antenna: $antenna_count nets over the limit"
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_design_area
report_slack repaired
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DB)
