# rel_top port buffers, global placement of the top's own cells, scan chains and electrical repair
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $synth_corner 0
read_liberty [slice_liberty $synth_corner]
read_sdc $flow_sdc
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

# Port buffers
# The slice edge buffers sit in the south channel, each between its port and its partition pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set port_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^(input|output)[0-9]+$}]]
puts "ports: $port_buffers port buffers"

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Scan chains by location, behind the partitions' chains
# Chain k leaves the east partition through its lockup latch and runs through a stripe of the
# top's flops, away from scan_out[k] along the stripe's upper half and back along its lower
# half, so that it ends at the flop nearest the port: that last path is timed in every mode.
# A synchronizer's second stage follows its first stage, so the first stage ends no chain
# and feeds no other flop.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set chain_count [llength [get_ports {scan_out[*]}]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * [llength $flops] / $chain_count}] \
    [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]]
  set ys [lsort -integer [lmap flop $stripe { lindex $flop 2 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set port_x [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port_x xMin] + [$port_x xMax]) / 2}]
  set stripe [lmap flop $stripe { linsert $flop end [expr {abs([lindex $flop 1] - $port_x)}] }]
  set upper [lsort -integer -index 3 [lmap flop $stripe { if {[lindex $flop 2] < $middle} continue; set flop }]]
  set lower [lsort -integer -decreasing -index 3 [lmap flop $stripe { if {[lindex $flop 2] >= $middle} continue; set flop }]]
  dict set chains $chain [lmap flop [concat $upper $lower] { lindex $flop 0 }]
}

# The second stage is the flop behind the first stage's output and its inverter
foreach inst [$block getInsts] {
  if {![string match $sync_first_stages [$inst getName]]} continue
  set second ""
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set buffer [$load getInst]
    if {[$load isOutputSignal] || $buffer eq $inst} continue
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [[[$next getInst] getMaster] getName] eq $scan_flop} {
          set second [$next getInst]
        }
      }
    }
  }
  if {$second eq ""} { error "[$inst getName] has no second stage" }
  dict for {chain members} $chains {
    dict set chains $chain [lsearch -all -inline -not -exact $members $second]
  }
  dict for {chain members} $chains {
    set index [lsearch -exact $members $inst]
    if {$index >= 0} { dict set chains $chain [linsert $members [expr {$index + 1}] $second] }
  }
  puts "scan: [$second getName] follows [$inst getName]"
}

dict for {chain members} $chains {
  # The lockup latch's output, behind the scan output's port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set net [$port getNet]
  set port_path {}
  while {![string match DLL* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set load [[[$net getFirstOutput] getInst] findITerm A]
    lappend port_path [$load getInst]
    set net [$load getNet]
  }
  set previous $net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  $load disconnect
  $load connect $previous

  # The port buffer, and the buffers that timing-driven placement put before it, lay between
  # the latch and the port, some by the east partition: they now go under the port, beside
  # the chain's last flop.
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set last_y [lindex [[lindex $members end] getLocation] 1]
  foreach buffer $port_path {
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $last_y
  }
  puts "scan: chain $chain, [llength $members] top flops from [$net getName] to [$port getName]"
}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

# Supplies of the new buffers
global_connect

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(OUT_DB)
