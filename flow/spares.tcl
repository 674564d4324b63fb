# Spare cell groups on the placed design
# Groups go where they cover the most placed logic within spare_distance, until every logic cell
# has one in reach (doc/plan.rst, Spare cells). Every spare input is held by the group's tie cell and
# every output is left open. Spare flops take the clock branch of their nearest register, so
# that the tree builder balances them, and stay off the scan chains.
source flow/asap7.tcl
source $::env(SETTINGS)
source $::env(SPARE_SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Logic cells, binned
# Taps, fill and macros are not logic. Each bin holds its cells' count and area.
set step [expr {round($spare_step * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0) / $step + 1}]
set rows [expr {([$core yMax] - $y0) / $step + 1}]
array set count {}
array set area {}
set blocks {}
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set bin "[expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $step}],[expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $step}]"
  set area($bin) [expr {[info exists area($bin)] ? $area($bin) + [$box getDX] * [$box getDY] : [$box getDX] * [$box getDY]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match spare_* [$inst getName]]} continue
  incr count($bin)
  incr logic_count
}
if {$logic_count == 0} { error "spares: no logic placed" }
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already placed" }
}

# Keep-out boxes, from the level's own query (flow/settings)
set keepouts {}
if {[llength [info procs spare_keepouts]]} { set keepouts [spare_keepouts $block] }

# Candidate centres
# A centre lies inside the core by half a group's row, off every macro and its halo by a quarter
# of a row, outside the keep-out boxes, and where the placed cells of the surrounding nine bins
# cover at most spare_max_density of them.
set halo [expr {round(($spare_halo + $spare_row_width / 4) * $dbu)}]
set candidates {}
for {set iy 0} {$iy < $rows} {incr iy} {
  set y [expr {$y0 + $iy * $step + $step / 2}]
  for {set ix 0} {$ix < $columns} {incr ix} {
    set x [expr {$x0 + $ix * $step + $step / 2}]
    set edge [expr {round($spare_row_width / 2 * $dbu)}]
    if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y > [$core yMax] - $edge} continue
    set inside 0
    foreach box $keepouts {
      lassign $box kx0 ky0 kx1 ky1
      if {$x >= $kx0 * $dbu && $x <= $kx1 * $dbu && $y >= $ky0 * $dbu && $y <= $ky1 * $dbu} { set inside 1 }
    }
    if {$inside} continue
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 - $halo && $x < $bx1 + $halo && $y > $by0 - $halo && $y < $by1 + $halo} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set used 0.0
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set bin "[expr {$ix + $dx}],[expr {$iy + $dy}]"
        if {[info exists area($bin)]} { set used [expr {$used + $area($bin)}] }
      }
    }
    if {$used > $spare_max_density * 9.0 * $step * $step} continue
    lappend candidates "$ix,$iy"
  }
}

# Reach of each candidate: bins whose centres lie within the distance, less the margin
set reach [expr {int(($spare_distance - $spare_margin) / $spare_step)}]
array set covers {}
array set covered_by {}
array set weight {}
foreach candidate $candidates {
  lassign [split $candidate ,] ix iy
  set covers($candidate) {}
  set weight($candidate) 0
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set span [expr {$reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set bin "[expr {$ix + $dx}],[expr {$iy + $dy}]"
      if {![info exists count($bin)]} continue
      lappend covers($candidate) $bin
      lappend covered_by($bin) $candidate
      incr weight($candidate) $count($bin)
    }
  }
}
foreach bin [array names count] {
  if {![info exists covered_by($bin)]} {
    lassign [split $bin ,] ix iy
    error [format "spares: logic at (%.1f, %.1f) has no candidate centre within %.1f um" \
      [um [expr {$x0 + $ix * $step}]] [um [expr {$y0 + $iy * $step}]] [expr {$spare_distance - $spare_margin}]]
  }
}

# Cover from west to east: the westmost logic not yet in reach takes the candidate that reaches
# it and the most other uncovered logic
set order [lsort -command {apply {{a b} {
  lassign [split $a ,] ax ay
  lassign [split $b ,] bx by
  expr {$ax != $bx ? $ax - $bx : $ay - $by}
}}} [array names count]]
set centres {}
foreach bin $order {
  if {[info exists done($bin)]} continue
  set best ""
  foreach candidate $covered_by($bin) {
    if {$best eq "" || $weight($candidate) > $weight($best)} { set best $candidate }
  }
  set reached 0
  foreach other $covers($best) { incr reached $count($other) }
  lappend centres [list $best $reached]
  foreach other $covers($best) {
    if {[info exists done($other)]} continue
    set done($other) 1
    foreach candidate $covered_by($other) { incr weight($candidate) -$count($other) }
  }
}

# A group that the others already cover goes, the latest chosen first
array set reached_by {}
foreach item $centres {
  foreach bin $covers([lindex $item 0]) { incr reached_by($bin) }
}
for {set index [expr {[llength $centres] - 1}]} {$index >= 0} {incr index -1} {
  set candidate [lindex $centres $index 0]
  set needed 0
  foreach bin $covers($candidate) {
    if {$reached_by($bin) == 1} { set needed 1; break }
  }
  if {$needed} continue
  foreach bin $covers($candidate) { incr reached_by($bin) -1 }
  set centres [lreplace $centres $index $index]
}

# Groups numbered from west to east, then south to north
set centres [lsort -command {apply {{a b} {
  lassign [split [lindex $a 0] ,] ax ay
  lassign [split [lindex $b 0] ,] bx by
  expr {$ax != $bx ? $ax - $bx : $ay - $by}
}}} $centres]

# Branch of a register: its clock net, above any load-enable gate
# Root clock gates and the top's trunk are fixed (FIRM) by the floorplan.
proc clock_branch {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] in {FIRM LOCKED}} { return $net }
    set net [[$gate findITerm CLK] getNet]
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
}
proc nearest_register {x y} {
  set best ""
  foreach register $::registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Cells of each group, in rows at its centre
# Inputs go to the group's tie cell. A spare flop's clock pin goes to the branch of the nearest
# register, or in a group that the level puts on a spare clock chain (flow/settings), to the
# chain's buffer in the group.
set row_height [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row_width [expr {round($spare_row_width * $dbu)}]
set groups_file [open $::env(OUT_GROUPS) w]
puts $groups_file "# group centre_x_um centre_y_um mix logic_cells_in_reach"
set held {}
set tie_nets {}
array set chains {}
set number 0
set full 0
set spare_count 0
set spare_area 0
foreach item $centres {
  lassign $item centre reached
  lassign [split $centre ,] ix iy
  set cx [expr {$x0 + $ix * $step + $step / 2}]
  set cy [expr {$y0 + $iy * $step + $step / 2}]
  set kind [expr {$reached >= $spare_full_cells ? "full" : "small"}]
  if {$kind eq "full"} { incr full }
  set mix [dict get $spare_mixes $kind]
  set group [format g%02d $number]
  incr number
  puts $groups_file [format "%s %.3f %.3f %s %d" $group [um $cx] [um $cy] $kind $reached]

  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_tie_$group]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  set members [list $tie]
  lassign [nearest_register $cx $cy] register distance
  set chain_name ""
  if {[llength [info procs spare_chain]]} { set chain_name [spare_chain $block [um $cx] [um $cy] [um $distance]] }
  if {$chain_name ne ""} {
    set clock_buffer [odb::dbInst_create $block [$db findMaster [lindex $spare_clock_buffer 0]] spare_clock_$group]
    set clock_net [odb::dbNet_create $block spare_clock_$group]
    $clock_net setSigType CLOCK
    [$clock_buffer findITerm [lindex $spare_clock_buffer 2]] connect $clock_net
    lappend members $clock_buffer
    lappend chains($chain_name) [list $cx $cy $clock_buffer $group]
  } else {
    set clock_net [clock_branch $register]
  }
  foreach {cell copies} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no master $cell" }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${group}_${cell}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }

  set x [expr {$cx - $row_width / 2}]
  set y [expr {$y0 + (($cy - $y0) / $row_height) * $row_height}]
  set line_start $x
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $line_start + $row_width} {
      set x $line_start
      incr y $row_height
    }
    $inst setLocation [expr {$x0 + (($x - $x0) / $site) * $site}] $y
    $inst setPlacementStatus PLACED
    incr x $width
  }

  lappend held {*}$members
  lappend tie_nets $tie_net
}
close $groups_file

# Spare clock spines
# Each chain's groups hang on a spine along their strip, one buffer every spare_clock_pitch um
# west and east of a root below the feed point (flow/settings). A group's clock buffer takes the
# spine buffer nearest to it. Run from group to group instead, 13 buffers deep, the chain clocked
# its last flops 1.16 ns after the top's mean register at SS. The tree stage connects the feed to
# the core clock.
proc chain_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster [lindex $master 0]] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::held $inst
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm [lindex $master 2]] connect $net
  if {$input ne ""} { [$inst findITerm [lindex $master 1]] connect $input }
  return $net
}
if {[array size chains]} {
  lassign [spare_clock_feed $block] feed_x feed_y
  set feed_x [expr {$feed_x * $dbu}]
  set feed_net [chain_buffer spare_clock_feed $spare_clock_feed_buffer $feed_x [expr {$feed_y * $dbu}] ""]
  set pitch [expr {$spare_clock_pitch * $dbu}]
  foreach chain_name [lsort [array names chains]] {
    set links $chains($chain_name)
    set xs [lmap link $links { lindex $link 0 }]
    set ys [lmap link $links { lindex $link 1 }]
    set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set root [chain_buffer spare_clock_${chain_name}_0 $spare_clock_spine_buffer $feed_x $spine_y $feed_net]
    set nodes [list [list $feed_x $root]]
    foreach {side sign far} [list w -1 [tcl::mathfunc::min {*}$xs] e 1 [tcl::mathfunc::max {*}$xs]] {
      set spine_length [expr {max(0, int(ceil(($far - $feed_x) * $sign / double($pitch) - 0.5)))}]
      set previous $root
      for {set index 1} {$index <= $spine_length} {incr index} {
        set x [expr {$feed_x + $sign * $index * $pitch}]
        set previous [chain_buffer spare_clock_${chain_name}_$side$index $spare_clock_spine_buffer $x $spine_y $previous]
        lappend nodes [list $x $previous]
      }
    }
    foreach link $links {
      lassign $link cx cy buffer group
      set nearest [lindex [lsort -real -index 0 [lmap node $nodes { list [expr {abs([lindex $node 0] - $cx)}] [lindex $node 1] }]] 0 1]
      [$buffer findITerm [lindex $spare_clock_buffer 1]] connect $nearest
    }
    puts "spares: [llength $links] groups on the $chain_name spare clock spine of [llength $nodes] buffers"
  }
}

# Supplies first: global_connect skips dont_touch cells.
# Only the flops stay free for the tree builder, which stops on a dont_touch sink.
global_connect
foreach inst $held {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
detailed_placement
check_placement -verbose

# Reach of the placed groups
# A group's place is the mean of its cells' centres.
set sums {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(?:tie_)?(g[0-9]+)} [$inst getName]]} continue
  regexp {(g[0-9]+)} [$inst getName] group
  set box [$inst getBBox]
  lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0 0}}] sx sy n
  dict set sums $group [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}] [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}] [incr n]]
}
set places [dict values [dict map {group sum} $sums { lassign $sum sx sy n; list [expr {$sx / $n}] [expr {$sy / $n}] }]]
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: %d groups (%d full, %d small), %d spare cells, %.1f um2; logic within %.1f um of a group" \
  $number $full [expr {$number - $full}] $spare_count [expr {$spare_area / double($dbu * $dbu)}] [um $worst]]
if {[um $worst] > $spare_distance} { error "spares: a logic cell lies [um $worst] um from every group" }

write_db $::env(OUT_DB)
