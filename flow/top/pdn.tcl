# rel_top power grid: an M7, M8 and M9 mesh over the partitions, fed from bumps
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Supply nets, the partitions' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]

# Bumps, centred on the die; a bump's pad stays inside it
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {round(($die_width - ($columns - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set first_y [expr {round(($die_height - ($rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
puts [format "bumps: %d columns from x %.2f, %d rows from y %.2f, pitch %.1f um" \
  $columns $first_x $rows $first_y $bump_pitch]

# Rails on M1 and M2, straps on M7 and M8, bump straps on M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4 - $m7_width / 2}] -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4 - $m8_width / 2}] -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
set m9_offset [expr {$first_x - $m9_pair_spacing / 2 - $m9_width / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset $m9_offset \
  -spacing [expr {$m9_pair_spacing - $m9_width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts a stack: with the strap's full seven, each stack's pads on M3 to M6 ran 0.5 um across
# 14 vertical M3 tracks at every rail under the strap, and a router marker stood between such a
# pad and an M3 wire reaching a pin below it (runs/rebuild_1_0.rst).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions: dense M7 straps over their M6 straps
define_pdn_grid -name partitions -macro -cells $slice_design -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width $slice_m7_width -pitch $slice_m7_pitch \
  -offset [expr {$slice_m7_pitch / 4 - $slice_m7_width / 2}] -spacing [expr {$slice_m7_pitch / 2 - $slice_m7_width}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Power sources for sign-off: three points on the bump's own strap under each pad
# VDD straps lie west of the bump centre and VSS straps east, as the M9 straps above.
set sources {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set strap_x [expr {$x + ($net eq "VDD" ? -1 : 1) * $m9_pair_spacing / 2}]
    foreach offset [list [expr {-$bump_size / 3}] 0 [expr {$bump_size / 3}]] {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
    }
  }
}
set lines {}
dict for {net points} $sources {
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
}
set sources_text [join $lines "\n"]
set handle [open $::env(OUT_SOURCES) w]
puts $handle $sources_text
close $handle
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $::env(OUT_SOURCES)"

# Each point must lie on an M9 strap of its net
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend boxes $box }
    }
  }
  foreach point [dict get $sources $net] {
    lassign [string map {[ "" ] "" , ""} $point] layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set hit 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set hit 1; break }
    }
    if {!$hit} { error "power source $net $point is on no M9 strap of $net" }
  }
}
puts "grid: every power source lies on a strap of its net"

# Sign-off's configuration lists the same points
set handle [open $signoff_config]
set config [read $handle]
close $handle
if {[string first $sources_text $config] < 0} {
  error "$signoff_config lists other power sources than this grid's; take them from $::env(OUT_SOURCES)"
}

write_db $::env(OUT_DB)
