# rel_top setup on the routed and extracted ECO database: cells on failing paths to SLVT
# The ECO's repair sees the lockup latches' borrowing as its worst slack (0.0 ps), and a scan
# stitch from a partition's latch to a top flop 700 um away came out of its route at -2.9 ps at
# SS in sign-off (rel_top_leaf_4). The Vt flavours share one layout, so a swap needs no new
# placement or routing.
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
read_views $setup_corner 0
read_liberty [slice_liberty $setup_corner]
set ::clock_tree_built 1
set_wire_estimates
read_spef $::env(IN_SPEF)
read_sdc constraints/rel_top_capture.sdc
set block [ord::get_db_block]

set swap_margin 5
proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
puts [format "vt: setup %.1f ps at %s before" [worst_setup] $setup_corner]

set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max [expr {$swap_margin / 1000.0}]]
  set count 0
  foreach path $paths {
    # a latch's own input borrows, and reads 0.0 ps however fast its path is
    set end [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$end ne "NULL" && [string match DLL* [[$end getMaster] getName]]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {![regsub {_(R|L)$} [$master getName] {_SL} faster]} continue
      set target [[ord::get_db] findMaster $faster]
      if {$target eq "NULL" || [$inst isDoNotTouch]} continue
      $inst swapMaster $target
      incr count
    }
  }
  if {!$count} break
  incr swapped $count
  puts [format "vt: round %d, %d cells to SLVT, setup %.1f ps" $round $count [worst_setup]]
}
puts [format "vt: %d cells to SLVT, setup %.1f ps at %s" $swapped [worst_setup] $setup_corner]
report_checks -path_delay max -format end -group_path_count 5

write_db $::env(OUT_DB)
