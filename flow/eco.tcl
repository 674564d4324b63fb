# Timing ECO on the routed partition, on extracted parasitics at both repair corners
# Routed and extracted, the reset port's path into the walk branch's root gate missed setup at
# SS by 10 ps in sign-off, and hold came out up to 18 ps below the global route's estimate.
# The ECO is timed with the functional mode's constraints, in which bist_mode is held and its
# path into the root gates (which the flow's constraints leave free) is not timed. Only the
# nets of new, resized or moved cells are routed again. Our extraction read that path 15 ps
# better than sign-off's, so setup is repaired to a 30 ps margin.
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/route_check.tcl
source flow/clock_leaves.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_views $repair_corners 0
set ::clock_tree_built 1
read_sdc constraints/rel_slice_func.sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

proc report_slack {label} {
  foreach corner [string tolower $::repair_corners] {
    set scene [sta::find_scene $corner]
    puts [format "slack %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)]_before.spef
write_spef $spef
foreach corner [string tolower $repair_corners] { read_spef -corner $corner $spef }
report_slack extracted

# Leaf clock buffers in RVT (flow/clock_leaves.tcl)
# The leaves' clock pins at SS: 65 ps is about 47 ps at TT, against sign-off's 60 ps limit there.
set clock_leaf_slew 65
swap_clock_leaves $clock_buffers $clock_leaf_slew
report_slack "leaves in RVT"

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Setup, then hold with the delay cells
# Hold keeps 15 ps, so that sign-off reads at least 10 ps at FF: flat timing reads hold inside the
# partition 4 to 6 ps worse than the partition alone, and the full re-route below moved single
# macro inputs by up to 5 ps (a writeback macro's data input from 12 ps or more to 7.8 in the
# first trial of RVT leaves).
set eco_setup_margin 30
set eco_hold_margin 15

# Hold endpoints under the margin on the extracted parasitics, each with its setup slack
# Once global routing is open for the repair, the repaired nets are timed on its estimates: in
# rel_slice_clock_1 the repair ended its round at 12.4 ps while the reset port's path into
# g_bank[0].u_bank_ctrl.reset_reg, 5.3 ps on the extracted parasitics before it, came out of the
# routed ECO at 5.6 ps untouched, and sign-off read 9.7. Each such endpoint gets a delay cell of
# its own ahead of the repair, where setup at SS leaves room for it.
set mend_setup_room 50
set mend_cell HB1xp67_ASAP7_75t_R
set mends {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 \
  -endpoint_path_count 1 -sort_by_slack] {
  lappend mends [list [get_property $path endpoint] [get_property $path slack]]
}
# (path ends do not outlive a new timing query, pins do)
set mends [lmap item $mends { lassign $item pin slack; list $pin $slack [get_property $pin slack_max] }]

global_route -start_incremental
unset_dont_use [get_lib_cells $mend_cell]
set mended 0
foreach item $mends {
  lassign $item pin slack setup
  set name [get_full_name $pin]
  if {$setup < $mend_setup_room} {
    puts [format "eco: hold %.1f ps at %s left to repair, setup %.1f ps" $slack $name $setup]
    continue
  }
  # at the pin: a macro's origin can lie tens of um from its data input (trial 2: 347 ps of slew)
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y }
  insert_buffer -buffer_cell $mend_cell -net [get_full_name [$pin net]] \
    -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_mend -net_name hold_mend_net
  puts [format "eco: hold %.1f ps at %s, setup %.1f ps: a delay cell of its own" $slack $name $setup]
  incr mended
}
set_dont_use [get_lib_cells $mend_cell]
puts "eco: $mended of [llength $mends] hold endpoints under $eco_hold_margin ps mended ahead of repair"
repair_timing -setup -setup_margin $eco_setup_margin
foreach cell $hold_cells { unset_dont_use [get_lib_cells $cell] }
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $eco_hold_margin
  set worst [tcl::mathfunc::min {*}[lmap corner [string tolower $repair_corners] {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
  if {$worst >= $eco_hold_margin - 1} break
}
foreach cell $hold_cells { set_dont_use [get_lib_cells $cell] }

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

# Nets on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets on changed cells"
global_route -end_incremental

# Every signal wire goes, the guides stay
# With only the changed nets' wires taken out, the router broke the connectivity of untouched
# nets around its repairs (checkConnectivity break on a dozen nets). Routed again from the
# guides, the partition keeps its global routing and its timing within a few ps.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $::env(REPORT_DIR)/6_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
reroute_markers $::env(REPORT_DIR)/6_4_eco_drc.rpt $route_end_iteration
global_connect
check_placement -verbose
check_routing eco $::env(REPORT_DIR)/6_4_eco_drc.rpt $::env(OUT_DB)

# Written before extraction, which drops the router's patches: read back from a database
# written after it, ten M2 patches were missing from the GDS.
write_db $::env(OUT_DB)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
foreach corner [string tolower $repair_corners] { read_spef -corner $corner $spef }
report_slack eco
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
