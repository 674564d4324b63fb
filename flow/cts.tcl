# Clock tree, timing and hold repair
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $repair_corners 0
read_sdc $flow_sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder would put the SRAMs and register files on a macro tree of their own,
# clocked well before the flops; they join the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins disconnected"

# Clock gates upsized, the root gates legalized beside each other again
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend root_gates $inst
  }
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
}
detailed_placement
foreach gate $root_gates { $gate setPlacementStatus FIRM }

# Tree
# With two corners loaded the builder finds no layout for its dummy loads (CTS-0118).
configure_cts_characterization -max_slew [expr {$clock_slew_ss * 1e-12}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Macro clock pins on the nearest leaf net of their branch
# A leaf net is reached from the pin's old net through tree buffers alone and clocks flops.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[lsearch -exact $::clock_buffers [$master getName]] >= 0 || [$master getName] eq $::clock_root_buffer} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driver"
}
proc driver_location {net} {
  return [[[driver_iterm $net] getInst] getLocation]
}

# Each macro gets a buffer of its own just outside its halo, a sibling of the leaf buffer
# nearest to its clock pins. Hung on the leaf net itself, a macro far from every leaf of
# its branch slowed that leaf's flop clocks to 140 ps at TT; a buffer after the leaf
# clocked it a stage late, and its data inputs missed hold at FF.
set macro_loads {}
foreach item $macro_pins {
  lassign $item iterm old_net
  dict lappend macro_loads [[$iterm getInst] getName] $item
}
dict for {name items} $macro_loads {
  set inst [[lindex $items 0 0] getInst]
  lassign [[lindex $items 0 0] getAvgXY] found x y
  set best ""
  foreach net [leaf_nets [lindex $items 0 1]] {
    lassign [driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf net under [[lindex $items 0 1] getName]" }
  # the leaf buffer's input net, or the leaf net where a gate drives it
  set feed $best
  set input [[[driver_iterm $best] getInst] findITerm A]
  if {$input ne "NULL"} { set feed [$input getNet] }
  set pins {}
  foreach item $items {
    [lindex $item 0] connect $feed
    lappend pins "$name/[[[lindex $item 0] getMTerm] getName]"
  }
  set box [$inst getBBox]
  set outside [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - $outside}]
  } else {
    set bx [expr {[$box xMax] + $outside}]
  }
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$feed getName] -load_pins $pins \
    -location [list [expr {$bx / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts [format "cts: %s beside the driver of %s, %.1f um away" $pins \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Registers on upper tree nets, behind a leaf of their own
# The builder hangs a few far registers on nets that also drive tree buffers. The ECO keeps such
# a net's driver in SLVT for the slew of its long wire, and in release 1.2 that buffer clocked
# u_wb_ram0.bist_error_reg about 16 ps ahead of the RVT leaves: the partition's 94 ps of skew at
# SS. Each such net is split, its registers going to a new leaf at their middle.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} continue
  set registers {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr tree_loads
    }
  }
  if {!$tree_loads || ![llength $registers]} continue
  set xs [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  set pins [lmap iterm $registers { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
  puts [format "cts: %d registers of %s behind a leaf of their own, beside %d tree loads" \
    [llength $registers] [$net getName] $tree_loads]
  incr split
}
puts "cts: $split upper tree nets split"

# Clock pins over the tree's slew, each behind a buffer of its own
# The builder hangs a few far flops on upper tree nets; one reached 73 ps at TT.
estimate_parasitics -placement
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$slew <= $clock_slew_ss || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins [list [get_full_name $pin]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_slew -net_name clknet_slew
  puts [format "cts: %s at %.0f ps, behind a buffer of its own" [get_full_name $pin] $slew]
}

# Port budgets at the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
foreach corner [string tolower $repair_corners] {
  puts [format "cts: %s mean arrival %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# Supplies of the tree, then legal places before repair
global_connect
detailed_placement
estimate_parasitics -placement

# Setup, then hold at both corners with the delay cells
repair_timing -setup -setup_margin $setup_slack_margin
foreach cell $hold_cells { unset_dont_use [get_lib_cells $cell] }
# A first hold pass can stop after one round (RSZ-0064) and a second one goes on.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $hold_slack_margin
  set worst [tcl::mathfunc::min {*}[lmap corner [string tolower $repair_corners] {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
  if {$worst >= $hold_slack_margin - 1} break
}
foreach cell $hold_cells { set_dont_use [get_lib_cells $cell] }
# No mirroring here: on two stacked delay cells it chose differently in two runs of one
# database, with every reported figure the same.
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
foreach corner [string tolower $repair_corners] {
  puts [format "slack %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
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
