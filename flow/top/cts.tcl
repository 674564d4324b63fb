# rel_top clock tree below the trunk's taps, balanced to the partitions; setup and hold
# repair at the slow corner
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $setup_corner 0
read_liberty [slice_liberty $setup_corner]
read_sdc $flow_sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer $clock_wire_layer

# The top's registers east of the centre move to the east leaf's tap
set root_box [[$block findInst clk_trunk_1_buf] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set east_tap [$block findNet clk_tap_core1]
foreach iterm [[$block findNet clk_tap_core0] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $root_x} continue
  $iterm disconnect
  $iterm connect $east_tap
}

# Trees below the taps and the register clock's multiplexer
# The trunk is fixed and left out; a net behind a tap gets a tree only if listed.
set tree_roots {clk_tap_core0 clk_tap_core1 clk_tap_stage0 clk_tap_stage1 clk_reg}
configure_cts_characterization -max_slew [expr {$clock_slew_ss * 1e-12}]
# No wire repair: it would reach into the fixed trunk.
clock_tree_synthesis -clk_nets $tree_roots -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves beside their registers
# The tree builder puts a branch's leaf buffers on its own grid. On the sparse clk_reg tree one
# leaf (clkbuf_4_8__f_clk_reg) stood 70 um from its farthest register in two builds, and its
# routed wire gave exact_request[0]_reg 62.3 ps of clock slew at TT in release 1.1's release run,
# 74.4 ps in a trial and 42.5 ps in rel_top_clock_1 (limit 60). Every other leaf lies within
# 28 um of its registers. A leaf whose farthest register lies more than leaf_reach um away moves
# to the middle of its registers' box; the legalizer below finds its site.
set leaf_reach 30.0
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x0 y0
  set xs {}
  set ys {}
  set reach 0.0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![[$load getMaster] isSequential] || [[$load getMaster] isBlock]} { set leaf 0; break }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
  if {!$leaf || ![llength $xs] || $reach <= $leaf_reach} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  puts [format "cts: %s moved to its %d registers, %.1f um from the farthest before" [$inst getName] [llength $xs] $reach]
  incr moved
}
puts "cts: $moved leaves moved beside their registers"

# Spare clock chain on the core tap of its side (flow/spares.tcl)
set feed [$block findInst spare_clock_feed]
if {$feed ne "NULL"} {
  set feed_tap [expr {[lindex [$feed getLocation] 0] < $root_x ? "clk_tap_core0" : "clk_tap_core1"}]
  $feed setDoNotTouch 0
  [$feed findITerm A] connect [$block findNet $feed_tap]
  $feed setDoNotTouch 1
  puts "cts: spare clock chain fed from $feed_tap"
}
estimate_parasitics -placement

# Balance
# Each register group meets the partitions' port registers: the mean arrival at the
# partitions' clock pins plus the view's latency. Buffers go in at each group's tap; a first round puts
# in most of the estimate, later ones the rest at the group's measured delay a buffer.
set groups [clock_groups]
set target [expr {[mean_arrival [partition_clock_pins]] + [view_latency $setup_corner]}]
set units [dict map {group item} $groups { expr {25.0} }]
set added [dict map {group item} $groups { expr {0} }]
set before {}
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  dict for {group item} $groups {
    lassign $item tap pins mode
    set_clock_mode $mode
    set arrival [mean_arrival $pins]
    if {[dict get $added $group] > 0} {
      dict set units $group [expr {max(5.0, ($arrival - [dict get $before $group]) / [dict get $added $group])}]
    }
    set share [expr {$round ? 1.0 : 0.6}]
    set count [expr {max(0, int(floor($share * ($target - $arrival) / [dict get $units $group] + 0.5)))}]
    puts [format "cts: round %d, %s: %d registers at %.1f ps, target %.1f ps, %.1f ps a buffer, %d buffers" \
      $round $group [llength $pins] $arrival $target [dict get $units $group] $count]
    dict set before $group $arrival
    dict set added $group $count

    # The trunk's cells are dont_touch, which insertion after them refuses.
    set driver [[[$block findNet $tap] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $driver setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -net $tap -buffer_name clk_delay_${group}_buf \
        -net_name clk_delay_${group}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
    $driver setDoNotTouch 1
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
unset_clock_mode
report_clock_groups cts $setup_corner

# Port budgets at the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
puts [format "cts: %s mean arrival %.1f ps" $setup_corner [mean_clock_arrival clk_core]]

# Supplies of the tree, then legal places before repair
global_connect
detailed_placement
estimate_parasitics -placement

# Setup, then hold
repair_timing -setup -setup_margin $setup_slack_margin
# A first hold pass can stop after one round (RSZ-0064) and a second one goes on.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent $hold_buffer_percent
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_slack_margin - 1} break
}
# No mirroring here: on two stacked delay cells it chose differently in two runs of one
# database, with every reported figure the same.
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
puts [format "slack %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $setup_corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Spare flops held from here on, as the other spares are since their stage
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "cts: $held spare flops held"

write_db $::env(OUT_DB)
