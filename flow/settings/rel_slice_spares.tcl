# rel_slice spare cells (doc/plan.rst, Spare cells)

# reach: every logic cell within spare_distance um of a group; groups are chosen to
# spare_distance - spare_margin, so that legalization and the tree's cells stay inside
set spare_distance 40.0
set spare_margin 5.0
set spare_step 2.7
set spare_max_density 0.7
set spare_halo 2.16
set spare_row_width 4.32

# one group's cells, by master without its Vt suffix
set spare_mixes {
  full {INVx1 4 BUFx2 2 NAND2x1 4 NOR2x1 4 AND2x2 2 OR2x2 2 XOR2x1 1 XNOR2x1 1 AOI21x1 2 OAI21x1 2
    AOI22x1 1 OAI22x1 1 AO22x1 2 SDFHx1 4 TIEHIx1 1 TIELOx1 1}
  small {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XNOR2x1 1 AOI21x1 1 OAI21x1 1
    AO22x1 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1}
}
# every group of the partition is full
set spare_full_cells 0

# Groups stay out of the crossbar band, between the writeback macros and the banks, out of the
# pin wall south of the writeback macros, and out of the lower half of each bank pair's channel,
# where its SRAM interface meets the row buffers and the band. With two groups low in the channel
# of banks 0 and 1, the partition's ECO left an M3 spacing marker below it that routing the
# marked net again did not clear (rel_slice_spares_1).
proc spare_keepouts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  set writeback_bottom ""
  set writeback_top ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
      $::bank_master {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } \
      $::writeback_master {
        if {$writeback_bottom eq "" || [$box yMin] < $writeback_bottom} { set writeback_bottom [$box yMin] }
        if {$writeback_top eq "" || [$box yMax] > $writeback_top} { set writeback_top [$box yMax] }
      }
  }
  set core [$block getCoreArea]
  set banks [lsort -integer -index 0 $banks]
  set bank_bottom [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]]
  set boxes [list [list [$core xMin] $writeback_top [$core xMax] $bank_bottom] \
    [list [$core xMin] [$core yMin] [$core xMax] $writeback_bottom]]
  set bank_middle [expr {($bank_bottom + [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 3 }]]) / 2}]
  foreach {left right} $banks {
    lappend boxes [list [lindex $left 2] $bank_bottom [lindex $right 0] $bank_middle]
  }
  return [lmap box $boxes { lmap edge $box { expr {$edge / double($dbu)} } }]
}
