# SLVT share of a level's cells and utilization over its core
# IN_DB; SLVT_LIMIT_PCT; DAMAGE=1 swaps RVT cells to SLVT past the limit
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SLVT_LIMIT_PCT)

proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }
proc physical {name} { regexp {^(TAPCELL|FILLER|DECAP)} $name }

# Damage: RVT cells become SLVT until 5 points past the limit
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set cells [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isBlock] || [physical $name]} continue
    set inst
  }]
  set present [llength [lsearch -all [lmap inst $cells { [$inst getMaster] getName }] *_SL]]
  set wanted [expr {int(ceil(($limit + 5) / 100.0 * [llength $cells])) - $present}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![string match *_R $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "damage: $swapped RVT cells swapped to SLVT"
}

# Cells: no taps, fill or decaps; macros apart
set cells 0; set slvt 0; set slvt_area 0.0; set cell_area 0.0; set tap_area 0.0; set macro_area 0.0
set spares 0; set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {![physical $name]} {
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + [area $master]}]
    }
    if {[string match *_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + [area $master]}]
    }
  }
}
if {$cells == 0} { puts "FAIL no cells in $::env(IN_DB)"; exit 1 }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set share [expr {100.0 * $slvt / $cells}]
set used [expr {$cell_area + $tap_area + $macro_area}]

puts [format "cells: %d, of them %d SLVT (%.1f%% of cells, %.1f%% of cell area) and %d in the spare groups\
  and their clock chains (%.1f um2)" $cells $slvt $share [expr {100.0 * $slvt_area / $cell_area}] $spares $spare_area]
puts [format "area: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, die %.0f um2" \
  $cell_area $tap_area $macro_area $core_area $die_area]
puts [format "utilization: %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $used / $core_area}]]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% over the specification's %s%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%% within the specification's %s%%" $share $limit]
