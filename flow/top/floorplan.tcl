# rel_top floorplan: partitions, pins, partition clock gates, middle stages and taps
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_views $synth_corner
read_lef $slice_lef
read_liberty [slice_liberty $synth_corner]
read_verilog $::env(IN_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {round(floor($value / $step + 1e-6)) * $step}] }
proc snap_up {value step} { return [expr {round(ceil($value / $step - 1e-6)) * $step}] }
proc centre_x {box} { return [um [expr {([$box xMin] + [$box xMax]) / 2}]] }

# Partitions, west to east by the digit in their name
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_design} continue
  if {![regexp {([0-9]+)$} [$inst getName] -> index] || [dict exists $found $index]} {
    error "partition [$inst getName] has no index of its own"
  }
  dict set found $index $inst
}
if {[dict size $found] != $slice_count} {
  error "$slice_count partitions expected, [dict size $found] found"
}
set slices [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
set slice_master [[ord::get_db] findMaster $slice_design]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Slice edge pins of the abstract, on its south edge
set south_pins {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0} { lappend south_pins [$mterm getName] }
    }
  }
}
set south_pins [lsort -unique $south_pins]

# South channel: the partition's keep-out and rows for one port buffer a slice pin
set buffer_width [um [[[ord::get_db] findMaster $port_buffer] getWidth]]
set buffer_rows [expr {int(ceil([llength $south_pins] * $buffer_width / ($slice_width * $port_buffer_density)))}]
set south_channel [snap_up [expr {$slice_halo + $buffer_rows * $row_height}] [expr {2 * $row_height}]]

# North strip: the partition's keep-out and rows for the top's own logic
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_length [expr {$slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]
set strip_rows [expr {int(ceil($logic_area * $strip_growth / ($row_length * $strip_span * $strip_utilization) / $row_height))}]
set north_strip [snap_up [expr {$slice_halo + $strip_rows * $row_height}] [expr {2 * $row_height}]]
if {[info exists north_strip_height]} {
  set fixed_rows [expr {int(round(($north_strip_height - $slice_halo) / $row_height))}]
  set fixed_utilization [expr {$logic_area * $strip_growth / ($row_length * $strip_span * $fixed_rows * $row_height)}]
  puts [format "north strip: fixed at %.3f um (%d rows) where the logic asks %.3f um; %.1f%% of its middle quarter" \
    $north_strip_height $fixed_rows $north_strip [expr {100 * $fixed_utilization}]]
  if {$fixed_utilization > $strip_utilization_max} {
    puts [format "north strip: %.1f%% over the most of %.0f%%" [expr {100 * $fixed_utilization}] \
      [expr {100 * $strip_utilization_max}]]
    exit 1
  }
  set north_strip $north_strip_height
}

# Die
set core_width $row_length
set core_height [expr {$south_channel + $slice_height + $north_strip}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "area: logic %.1f um2; %d slice pins a partition" $logic_area [llength $south_pins]]
puts [format "core: %.3f x %.3f um, die %.3f x %.3f um; south channel %.3f, north strip %.3f um" \
  $core_width $core_height $die_width $die_height $south_channel $north_strip]

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set die_centre [expr {$die_width / 2}]

# Partitions in a row at R0, slice edges south
set slice_bottom [expr {$core_bottom + $south_channel}]
set slice_top [expr {$slice_bottom + $slice_height}]
set index 0
foreach slice $slices {
  set x [expr {$core_left + $index * ($slice_width + $slice_channel)}]
  if {abs($x / $partition_grid - round($x / $partition_grid)) > 1e-6} {
    error "partition $index is off the $partition_grid um grid"
  }
  place_macro -macro_name [$slice getName] -location [list $x $slice_bottom] -orientation R0
  $slice setPlacementStatus FIRM
  set box [$slice getBBox]
  puts [format "partition %-10s %-4s %9.3f %8.3f" [$slice getName] [$slice getOrient] [um [$box xMin]] [um [$box yMin]]]
  incr index
}

proc place_edge_pin {bterm x y} {
  global pin_layer_vertical pin_length
  set width [um [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x $y] \
    -pin_size [list $width $pin_length]
}
set track_pitch 0.048
set track_offset 0.012
proc on_track {x} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# Slice edge ports, each right below the partition pin that its net reaches
set placed_ports {}
foreach slice $slices {
  set bottom [[$slice getBBox] yMin]
  set port_x {}
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] yMin] != $bottom} continue
    set net [$iterm getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
      error "[$slice getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
    }
    set x [centre_x [$iterm getBBox]]
    place_edge_pin [lindex $bterms 0] $x [expr {$pin_length / 2}]
    dict set port_x [[$iterm getMTerm] getName] $x
    lappend placed_ports [[lindex $bterms 0] getName]
  }
  # The ports follow the partition's pin order file from west to east.
  set previous -1
  set handle [open $slice_pin_order]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] ne "south"} continue
    set name [lindex $line 2]
    if {![dict exists $port_x $name]} { error "[$slice getName]/$name has no port" }
    if {[dict get $port_x $name] <= $previous} { error "[$slice getName]/$name is out of the pin order" }
    set previous [dict get $port_x $name]
  }
  close $handle
}
puts "pins: [llength $placed_ports] slice edge ports"

# Scan inputs above the partition pins that their chains start on
# scan_in feeds the west partition through its port buffer. The chains end in the top's flops
# after the east partition, so scan_out stands with the centre ports.
proc partition_pin_behind {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::slice_design} {
      if {[[$iterm getMTerm] getName] ne "clk"} { return $iterm }
    } elseif {$depth > 0 && [$iterm isOutputSignal]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set found [partition_pin_behind [$input getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
set north_y [expr {$die_height - $pin_length / 2}]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set pin [partition_pin_behind [$bterm getNet] 2]
  if {$pin eq ""} { error "[$bterm getName] reaches no partition pin" }
  place_edge_pin $bterm [on_track [centre_x [$pin getBBox]]] $north_y
  lappend placed_ports [$bterm getName]
}

# North centre: the clock on the centre line, release and scan ports west of it, AXI4-Lite east
set centre_order {rel_* relack_* rst_n test_mode scan_en scan_out* clk rst_reg_n reg_phase s_axil_*}
set centre_ports {}
foreach pattern $centre_order {
  set names [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
  lappend centre_ports {*}[lsort -dictionary $names]
}
set clock_index [lsearch -exact $centre_ports clk]
set index 0
foreach name $centre_ports {
  set x [on_track [expr {$die_centre + ($index - $clock_index) * $north_pin_pitch}]]
  place_edge_pin [$block findBTerm $name] $x $north_y
  lappend placed_ports $name
  incr index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports} { error "port [$bterm getName] has no place" }
}
puts "pins: [llength $placed_ports] ports placed"

# Rows kept clear of the partitions, taps in every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# A fixed cell on the nearest free sites of the row at y, from x eastward
proc place_on_row {inst x y} {
  global block site_width
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != [dbu $y] || [dbu $x] < [$box xMin] || [dbu $x] + $width > [$box xMax]} continue
    set site [dbu $site_width]
    set left [expr {[$box xMin] + (([dbu $x] - [$box xMin]) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {![$other isPlaced] || $other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$other_box xMin] >= $left + $width || [$other_box xMax] <= $left} continue
        set left [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at [format %.3f $y] um for [$inst getName]"
}

# Partition clock gates, each just above its partition's clock pin
# The gate is the last cell of its branch of the clock trunk. The RTL's ICGx1 gave the
# partition's clock pin 220 ps edges at the slow corner.
set gate_y [expr {$slice_top + $slice_halo}]
foreach slice $slices {
  set pin [$slice findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$slice getName]/clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  set gate_width [um [[$gate getMaster] getWidth]]
  place_on_row $gate [expr {[centre_x [$pin getBBox]] - $gate_width / 2}] $gate_y
  puts [format "clock gate %-40s %9.3f %8.3f" [$gate getName] [um [[$gate getBBox] xMin]] [um [[$gate getBBox] yMin]]]

  # The scan lockup latches on the gate's clock stand beside it: spread by placement, they
  # took 77 ps edges at the typical corner. Each slot holds the largest latch that repair
  # may size it to, with the placer's padding on both sides.
  set slot [expr {[um [[[ord::get_db] findMaster $lockup_slot_cell] getWidth]] + 2 * $place_padding * $site_width}]
  set x [expr {[um [[$gate getBBox] xMax]] + $place_padding * $site_width}]
  foreach iterm [[$pin getNet] getITerms] {
    set latch [$iterm getInst]
    if {![string match DLL* [[$latch getMaster] getName]]} continue
    place_on_row $latch $x $gate_y
    set x [expr {[um [[$latch getBBox] xMin]] + $slot}]
  }
}

# Middle stages
# A register of the broadcast pipeline drives or samples partition pins on the north edge,
# through inverters or buffers at most. Partitions that share such registers form a half
# row.
proc registers_behind {iterm} {
  global plain_flop
  set found {}
  set pending [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach pin $pending {
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        if {$other eq $pin || [$pin isInputSignal] == [$other isInputSignal]} continue
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $plain_flop} {
          lappend found $inst
        } elseif {![$master isSequential] && ![$master isBlock]} {
          set signals [lmap term [$inst getITerms] { if {[$term getSigType] ne "SIGNAL"} continue; set term }]
          if {[llength $signals] == 2} {
            lappend next [lsearch -inline -not -exact $signals $other]
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

# The register behind a partition's clock gate enable stands with them too: the gate is
# clocked a partition's latency before the top's registers, and from the centre its enable
# missed the slow corner by 112 ps.
set stage_slices {}
set index 0
foreach slice $slices {
  set top [[$slice getBBox] yMax]
  set pins [list [[[[[$slice findITerm clk] getNet] getFirstOutput] getInst] findITerm ENA]]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] yMax] != $top} continue
    lappend pins $iterm
  }
  foreach iterm $pins {
    foreach flop [registers_behind $iterm] {
      dict set stage_slices [$flop getName] $index 1
    }
  }
  incr index
}

# Half rows: partitions joined by a common register
set half_row {}
for {set index 0} {$index < $slice_count} {incr index} { dict set half_row $index $index }
proc half_row_of {index} {
  global half_row
  while {[dict get $half_row $index] != $index} { set index [dict get $half_row $index] }
  return $index
}
dict for {name members} $stage_slices {
  set first [half_row_of [lindex [dict keys $members] 0]]
  foreach member [dict keys $members] { dict set half_row [half_row_of $member] $first }
}

# Each half row's registers stand fixed in the strip at its middle, in a block that fills
# the strip's rows from the partitions upward, one slot a register.
set strip_bottom [expr {$slice_top + $slice_halo}]
set stage_rows [expr {int(round(($core_top - $strip_bottom) / $row_height))}]
set scan_flop_width [um [[[ord::get_db] findMaster $scan_flop] getWidth]]
set slot_width [snap_up [expr {$scan_flop_width / $stage_utilization}] $site_width]
set halves [lsort -unique [lmap index [dict keys $half_row] { half_row_of $index }]]
foreach half $halves {
  set members [lmap index [dict keys $half_row] { if {[half_row_of $index] != $half} continue; set index }]
  set flops [lsort -dictionary [lmap {name slices_reached} $stage_slices {
    if {[half_row_of [lindex [dict keys $slices_reached] 0]] != $half} continue
    set name
  }]]
  set centres [lmap index $members { centre_x [[lindex $slices $index] getBBox] }]
  set centre [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  set per_row [expr {int(ceil(double([llength $flops]) / $stage_rows))}]
  set left [snap [expr {$centre - $per_row * $slot_width / 2}] $site_width]
  dict set stage_flops $half $flops
  set index 0
  foreach name $flops {
    set row [expr {$index / $per_row}]
    set slot [expr {$index % $per_row}]
    set x [expr {$left + $slot * $slot_width}]
    place_on_row [$block findInst $name] $x [expr {$strip_bottom + $row * $row_height}]
    incr index
  }
  puts [format "middle stage: partitions %s, %d registers fixed in %.3f to %.3f um" \
    [join $members ,] [llength $flops] $left [expr {$left + $per_row * $slot_width}]]
}

# Synthesis buffers go; repair rebuilds them from the placement
remove_buffers

# One tie cell for each tied pin
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Clock trunk
# A tree of equal wire length over the partitions' clock pins: each node stands at the mean
# of its leaves, with a buffer there and about every segment on the way to it. The leaf
# buffer drives the partition's clock gate.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_y [expr {$core_top - $row_height}]
set clock_net [[$block findBTerm clk] getNet]
proc trunk_buffer {name x input {master ""}} {
  global block trunk_master trunk_y
  if {$master eq ""} { set master $trunk_master }
  set inst [odb::dbInst_create $block $master ${name}_buf]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_on_row $inst [expr {$x - [um [$master getWidth]] / 2}] $trunk_y
  $inst setDoNotTouch 1
  return $output
}
proc trunk_branch {leaves from_x input name} {
  global trunk_segment trunk_nodes
  set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 0 }]] / double([llength $leaves])}]
  set steps [expr {max(1, round(abs($x - $from_x) / $trunk_segment))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer ${name}_$step [expr {$from_x + ($x - $from_x) * $step / $steps}] $net]
  }
  dict set trunk_nodes $name [list $x $net]
  if {[llength $leaves] == 1} {
    [lindex $leaves 0 1] connect $net
    return
  }
  set half [expr {[llength $leaves] / 2}]
  trunk_branch [lrange $leaves 0 [expr {$half - 1}]] $x $net ${name}0
  trunk_branch [lrange $leaves $half end] $x $net ${name}1
}
set leaves {}
foreach slice $slices {
  set gate [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  lappend leaves [list [centre_x [[$slice findITerm clk] getBBox]] $gate_clock]
}
set trunk_nodes {}
trunk_branch $leaves [centre_x [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] $clock_net clk_trunk
dict for {name node} $trunk_nodes {
  puts [format "trunk: node %-14s at %9.3f um" $name [lindex $node 0]]
}


# Taps
# The top's registers hang on the two leaves next to the centre, so that their clock shares
# the trunk with the partitions' and scales with it across corners; they wait on the west
# one until placement tells east from west. The divider and the register clock
# multiplexer's clock input hang on the west leaf too, each on its own tap. The middle
# stages hang on the first split.
set tap_master [[ord::get_db] findMaster $tap_buffer]
lassign [dict get $trunk_nodes clk_trunk] root_x root_net
set core_leaves {}
foreach side {0 1} {
  set best ""
  dict for {name node} $trunk_nodes {
    lassign $node x net
    if {[llength [lsearch -all -glob [dict keys $trunk_nodes] ${name}?]]} continue
    if {($side == 0) != ($x < $root_x)} continue
    if {$best eq "" || abs($x - $root_x) < abs([lindex $best 0] - $root_x)} { set best $node }
  }
  lappend core_leaves $best
}
lassign [lindex $core_leaves 0] west_x west_net
set core_taps [lmap leaf $core_leaves index {0 1} {
  trunk_buffer clk_tap_core$index [lindex $leaf 0] [lindex $leaf 1] $tap_master
}]
set divider_tap [trunk_buffer clk_tap_reg $west_x $west_net $tap_master]
set multiplexer_tap [trunk_buffer clk_tap_shift $west_x $west_net $tap_master]
set iterm [[$block findInst $register_clock_divider] findITerm CLK]
$iterm disconnect
$iterm connect $divider_tap
set moved 1
foreach iterm [[[[$block findNet clk_reg] getFirstOutput] getInst] getITerms] {
  if {[$iterm getNet] ne $clock_net} continue
  $iterm disconnect
  $iterm connect $multiplexer_tap
  incr moved
}
dict for {half flops} $stage_flops {
  set node clk_trunk[expr {$half < $slice_count / 2 ? 0 : 1}]
  lassign [dict get $trunk_nodes $node] x net
  set stage_tap [trunk_buffer clk_tap_stage[string index $node end] $x $net $tap_master]
  foreach name $flops {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[$iterm getNet] ne $clock_net} continue
    $iterm disconnect
    $iterm connect $stage_tap
    incr moved
  }
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk*_buf [$inst getName]]} continue
  $iterm disconnect
  $iterm connect [lindex $core_taps 0]
  incr moved
}
puts "trunk: [llength [dict keys $trunk_nodes]] nodes, $moved clock pins on its taps"

# Trunk nets
# They are fixed here: the tree builder's wire repair would buffer them again.
foreach net [$block getNets] {
  if {$net eq $clock_net || [string match clk_trunk* [$net getName]]} { $net setDoNotTouch 1 }
}

write_db $::env(OUT_DB)
