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

# Groups stay out of the crossbar band, between the writeback macros and the banks, and out of
# the pin wall south of the writeback macros.
proc spare_keepout_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bank_bottom ""
  set writeback_bottom ""
  set writeback_top ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
      $::bank_master {
        if {$bank_bottom eq "" || [$box yMin] < $bank_bottom} { set bank_bottom [$box yMin] }
      } \
      $::writeback_master {
        if {$writeback_bottom eq "" || [$box yMin] < $writeback_bottom} { set writeback_bottom [$box yMin] }
        if {$writeback_top eq "" || [$box yMax] > $writeback_top} { set writeback_top [$box yMax] }
      }
  }
  set core_bottom [[$block getCoreArea] yMin]
  return [lmap band [list [list $writeback_top $bank_bottom] [list $core_bottom $writeback_bottom]] {
    lmap edge $band { expr {$edge / double($dbu)} }
  }]
}
