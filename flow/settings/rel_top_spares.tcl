# rel_top spare cells (doc/plan.rst, Spare cells)

# reach: as in the partition
set spare_distance 40.0
set spare_margin 5.0
set spare_step 2.7
set spare_max_density 0.7
set spare_halo 0.0
set spare_row_width 4.32

# one group's cells, by master without its Vt suffix
set spare_mixes {
  full {INVx1 4 BUFx2 2 NAND2x1 4 NOR2x1 4 AND2x2 2 OR2x2 2 XOR2x1 1 XNOR2x1 1 AOI21x1 2 OAI21x1 2
    AOI22x1 1 OAI22x1 1 AO22x1 2 SDFHx1 4 TIEHIx1 1 TIELOx1 1}
  small {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XNOR2x1 1 AOI21x1 1 OAI21x1 1
    AO22x1 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
}
# Away from the front end the strips hold pipeline stages, repeaters and port buffers, and a
# group there gets the small mix.
set spare_full_cells 1500

# A spare flop takes the clock branch of its nearest register only where that register lies
# within spare_clock_reach. In the south strip the nearest lie in the north strip, past a
# partition, and in the north strip away from the front end they are the broadcast stages, up to
# 180 um off. On the tap trees such flops pulled their leaves apart and read up to 348 ps of
# clock slew at SS on placement estimates, the stages' own registers 280 ps. Their groups hang on
# a spine of buffers in each strip instead, fed down the channel nearest the middle of the row.
set spare_clock_reach 40.0
set spare_clock_buffer {BUFx4_ASAP7_75t_R A Y}
set spare_clock_spine_buffer {BUFx12_ASAP7_75t_R A Y}
set spare_clock_pitch 100.0
# The feed drives both strips' spines, one of them down the channel.
set spare_clock_feed_buffer {BUFx12_ASAP7_75t_R A Y}
proc spare_chain {block x y reach} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_design} continue
    if {$y * [$block getDbUnitsPerMicron] < [[$inst getBBox] yMin]} { return south }
    break
  }
  return [expr {$reach > $::spare_clock_reach ? "north" : ""}]
}
proc spare_clock_feed {block} {
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_design} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set best ""
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap [expr {([lindex $edges $index-1 1] + [lindex $edges $index 0]) / 2}]
    if {$best eq "" || abs($gap - $middle) < abs($best - $middle)} { set best $gap }
  }
  return [list [expr {$best / double($dbu)}] [expr {[lindex $edges 0 2] / double($dbu) + 0.5}]]
}
