# rel_top register groups balanced again on the detailed route's extraction, at the slow corner
# The tree stage balances the groups on placement estimates, and they stay within 8 ps of each
# other through global routing. Detailed routing built the trunk's branch to core1 about 29 ps
# faster than its global route promised, and the group came out 42 ps ahead of core0 and stage0
# (rel_top_leafpos_1: core0 604.5, core1 562.1, stage0 605.0, stage1 583.9 ps at SS against
# 583.4). Early groups then launch into late ones on the scan chains, and hold at FF in shift
# read -9.2 ps over 2,000 endpoints on the extraction. Here each group's tap gains or loses
# whole delay buffers toward the target that the tree stage used; the ECO routes every net again.
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $setup_corner 0
read_liberty [slice_liberty $setup_corner]
set ::clock_tree_built 1
set_wire_estimates
# Placement estimates for the nets that change here, the extraction for the rest, ahead of the
# constraints, whose port budgets choose their reference register by its clock arrival
estimate_parasitics -placement
read_spef $::env(IN_SPEF)
read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_clock_groups before $setup_corner
set target [expr {[mean_arrival [partition_clock_pins]] + [view_latency $setup_corner]}]

# Cells as routed; only the new ones move in legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The cell that drives a net, and its input net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Each group's change, measured before any cell moves
set changes {}
dict for {group item} [clock_groups] {
  lassign $item tap pins mode
  set_clock_mode $mode
  set arrival [mean_arrival $pins]
  set last [net_driver [$block findNet $tap]]
  # The delay buffers in the chain, last first
  set chain {}
  set cell $last
  while {$cell ne "NULL" && [string match clk_delay_${group}_buf* [$cell getName]]} {
    lappend chain $cell
    set cell [net_driver [input_net $cell]]
  }
  # One delay buffer's share: the chain's mean stage, or the tap's own stage without a chain
  set first [expr {[llength $chain] ? $cell : [net_driver [input_net $last]]}]
  set unit [expr {([mean_arrival [list "[$last getName]/Y"]] - [mean_arrival [list "[$first getName]/Y"]]) / max(1, [llength $chain])}]
  set count [expr {max(int(round(($target - $arrival) / $unit)), -[llength $chain])}]
  puts [format "rebalance: %s: %d registers at %.1f ps, target %.1f ps, %.1f ps a buffer, %d delay buffers, %+d" \
    $group [llength $pins] $arrival $target $unit [llength $chain] $count]
  if {$count} { dict set changes $group [list $tap $count $chain] }
}
unset_clock_mode

# Changes go at the tap's end of the chain, where the nets are a few microns long: the tap's own
# net into the tree keeps its driver and with it its extracted parasitics.
dict for {group change} $changes {
  lassign $change tap count chain
  set chain [lreverse $chain]
  set tap_cell [net_driver [input_net [lindex [concat $chain [list [net_driver [$block findNet $tap]]]] 0]]]
  if {![llength $chain]} { set tap_cell [net_driver [$block findNet $tap]] }
  set tap_cell_dont_touch [$tap_cell isDoNotTouch]
  $tap_cell setDoNotTouch 0
  if {$count > 0} {
    set first_net [[$tap_cell findITerm Y] getNet]
    lassign [$tap_cell getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      estimate_parasitics -placement
      insert_buffer -buffer_cell $delay_buffer -net [$first_net getName] -buffer_name clk_rebalance_${group}_buf \
        -net_name clk_rebalance_${group}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  # A delay buffer goes: the tap's cell drives the next one's net
  for {set index 0} {$index < -$count} {incr index} {
    set cell [lindex $chain $index]
    set inner [input_net $cell]
    set outer [[$cell findITerm Y] getNet]
    # the tree stage leaves its chain dont_touch
    $cell setDoNotTouch 0
    $inner setDoNotTouch 0
    foreach iterm [$cell getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    set output [$tap_cell findITerm Y]
    $output disconnect
    $output connect $outer
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $inner
  }
  $tap_cell setDoNotTouch $tap_cell_dont_touch
}
set changed [dict size $changes]

if {$changed} {
  # Legal sites for the new buffers; every other cell stays where it was routed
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
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  read_spef $::env(IN_SPEF)
}
report_clock_groups rebalanced $setup_corner
puts [format "slack rebalanced %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $setup_corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

write_db $::env(OUT_DB)
