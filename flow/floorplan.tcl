# Floorplan, macro and pin placement, taps
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_views $synth_corner
read_verilog $::env(IN_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round(floor($value / $step + 1e-6)) * $step}] }
proc snap_up {value step} { return [expr {round(ceil($value / $step - 1e-6)) * $step}] }

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_input_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_input_count }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $plain_flop} { incr flop_count }
  }
}
set scan_area [expr {$flop_count * ([master_area $scan_flop] - [master_area $plain_flop])}]
set hold_area [expr {$macro_input_count * $hold_buffers_per_macro_input * [master_area $hold_buffer]}]
set total_area [expr {$cell_area + $scan_area + $hold_area + $macro_area}]
puts [format "area: cells %.1f, scan %.1f, hold buffers %.1f, macros %.1f um2; %d flops, %d macro inputs" \
  $cell_area $scan_area $hold_area $macro_area $flop_count $macro_input_count]

# Core of the target utilization, or the fixed outline of the settings, rows and tracks on its grid
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set utilization [expr {$total_area / ($core_width * $core_height)}]
  lassign $utilization_range low high
  puts [format "core: fixed outline, synthesized area at %.1f%% of it" [expr {100 * $utilization}]]
  if {$utilization < $low || $utilization > $high} {
    puts [format "core: %.1f%% lies outside the range %.0f%% to %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $low}] [expr {100 * $high}]]
    exit 1
  }
} else {
  set core_area [expr {$total_area / $target_utilization}]
  set core_height [snap_up [expr {sqrt($core_area * $aspect_ratio)}] [expr {2 * $row_height}]]
  set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core: %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Macros found by master, numbered by the digit in their name
proc macros_by_index {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index] || [dict exists $found $index]} {
      error "macro [$inst getName] has no index of its own"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "$count $master_name macros expected, [dict size $found] found"
  }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}

set banks [macros_by_index $bank_master $bank_name_pattern $bank_count]
set writebacks [macros_by_index $writeback_master $writeback_name_pattern $writeback_count]

# Macro pin edges midway between two M5 supply straps
set strap_step [expr {[lindex $strap_pitch 0] / 2}]
proc pin_edge {x} {
  global core_left strap_step
  return [expr {$core_left + round(($x - $core_left) / $strap_step) * $strap_step}]
}

# Bank pairs along the north edge
# The left bank is mirrored so that each pair's pins face the channel between them.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [um [$bank_master_db getWidth]]
set bank_height [um [$bank_master_db getHeight]]
set pair_count [expr {$bank_count / 2}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($core_width - $pair_count * $pair_width) / ($pair_count - 1)}]
if {$pair_gap < 2 * $macro_halo + $strap_step} {
  error [format "bank pairs do not fit: %.2f um between pairs" $pair_gap]
}
set bank_bottom [expr {$core_bottom + [snap [expr {$core_height - $bank_height}] $row_height]}]
set gap_centres {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set pair_left [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
  set channel_left [pin_edge [expr {$pair_left + $bank_width}]]
  if {$pair == 0} {
    set channel_left [expr {$channel_left + $strap_step * ($channel_left - $bank_width < $core_left)}]
  } elseif {$pair == $pair_count - 1} {
    set channel_left [expr {$channel_left - $strap_step * ($channel_left + $bank_channel + $bank_width > $core_right)}]
  }
  set pair_left [expr {$channel_left - $bank_width}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $pair_left $bank_bottom] -orientation $bank_left_orientation
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$channel_left + $bank_channel}] $bank_bottom] -orientation $bank_right_orientation
  if {$pair > 0} {
    lappend gap_centres [expr {($previous_right + $pair_left) / 2}]
  }
  set previous_right [expr {$channel_left + $bank_channel + $bank_width}]
}

# Pin order file
set pin_rows {}
set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend pin_rows $line
}
close $handle

proc place_edge_pin {name layer x y} {
  global pin_length
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
}

# South edge: every pin in order across the core, each on its own track
set track_xs [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX]
set track_offset [um [lindex $track_xs 0]]
set track_pitch [um [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]]
set south_pins [lmap row $pin_rows { if {[lindex $row 0] ne "south"} continue; set row }]
set south_step [expr {$core_width / [llength $south_pins]}]
set group_span {}
set index 0
foreach row $south_pins {
  lassign $row edge group name
  set x [expr {$core_left + ($index + 0.5) * $south_step}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_edge_pin $name $pin_layer_vertical $x [expr {$pin_length / 2}]
  dict lappend group_span $group $x
  incr index
}

# North edge: each group centred in its gap between bank pairs
set north_pitch [expr {4 * $track_pitch}]
set gap 0
foreach centre $gap_centres {
  incr gap
  set names [lmap row $pin_rows { if {[lrange $row 0 1] ne [list north gap$gap]} continue; lindex $row 2 }]
  set x [expr {$centre - ([llength $names] - 1) * $north_pitch / 2}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    place_edge_pin $name $pin_layer_vertical $x [expr {$die_height - $pin_length / 2}]
    set x [expr {$x + $north_pitch}]
  }
}

# Writeback macros, each centred over its pin group
set writeback_bottom [expr {$core_bottom + [snap $writeback_row_offset $row_height]}]
set writeback_master_db [[ord::get_db] findMaster $writeback_master]
set writeback_width [um [$writeback_master_db getWidth]]
for {set index 0} {$index < $writeback_count} {incr index} {
  set xs [dict get $group_span writeback$index]
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set left [pin_edge [expr {$centre - $writeback_width / 2}]]
  place_macro -macro_name [[lindex $writebacks $index] getName] \
    -location [list $left $writeback_bottom] -orientation $writeback_orientation
}

foreach macro [concat $banks $writebacks] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro %-40s %-4s %8.3f %8.3f" [$macro getName] [$macro getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Rows kept clear of the macros, taps in every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Root clock gates just inside the core under the clock pin
# The gates that the clock port drives start the filter and walk branches. They are fixed
# beside the always-on branch's start, in the top row of the gap below the pin.
set clock_net [[$block findBTerm clk] getNet]
set clock_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set root_gates [lmap iterm [$clock_net getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm getInst
}]
set top_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $clock_x && [$box xMax] > $clock_x && ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
if {$top_row eq ""} { error "no row under the clock pin" }
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] == [[$top_row getBBox] yMin]} { lappend occupied [list [$box xMin] [$box xMax]] }
}
set site [expr {round($site_width * $dbu)}]
set row_left [[$top_row getBBox] xMin]
set pin_site [expr {$row_left + ($clock_x - $row_left) / $site * $site}]
foreach gate $root_gates {
  set width [[$gate getMaster] getWidth]
  # nearest free place, alternately east and west of the pin
  set x $pin_site
  set step 1
  while {1} {
    set free [expr {$x >= $row_left && $x + $width <= [[$top_row getBBox] xMax]}]
    foreach span $occupied {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
    }
    if {$free} break
    set x [expr {$x + ($step % 2 ? 1 : -1) * $step * $site}]
    incr step
  }
  $gate setOrient [$top_row getOrient]
  $gate setLocation $x [[$top_row getBBox] yMin]
  $gate setPlacementStatus FIRM
  lappend occupied [list $x [expr {$x + $width}]]
  puts [format "root clock gate %s at %.3f %.3f" [$gate getName] [um $x] [um [[$top_row getBBox] yMin]]]
}

# Synthesis buffers go; repair rebuilds them from the placement
remove_buffers

# One tie cell for each tied pin
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

write_db $::env(OUT_DB)
