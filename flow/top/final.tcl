# rel_top fill, final database, DEF and netlist
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)
set block [ord::get_db_block]

# The trunk's cells leave dont_touch, which global_connect skips: their supply pins were on
# no net.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}

# Every row filled, taps kept
# The fill takes each Vt flavour's cells: placement fills the rows beside L and SL cells
# only with their own (DPL-0050).
set fill_flavours [lsort -unique [concat {*}[lmap cell $fill_cells {
  lmap flavour $vt_flavours { string map [list _R _$flavour] $cell }
}]]]
filler_placement $fill_flavours
global_connect
check_placement -verbose

# Sites left empty in the rows
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_sites 0
foreach row [$block getRows] { incr row_sites [$row getSiteCount] }
set cell_sites 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cell_sites [expr {[[$inst getMaster] getWidth] / $site}] }
}
puts "fill: [expr {$row_sites - $cell_sites}] sites empty in [llength [$block getRows]] rows"

# Instance names apart from net names
# SPEF can't tell the trunk's nets from their buffers of the same name: read back, the nets
# lost their wires (STA-1652) and the partitions' clock came 400 ps early at the slow corner.
set renamed 0
foreach net [$block getNets] {
  set inst [$block findInst [$net getName]]
  if {$inst eq "NULL"} continue
  $inst rename "[$inst getName]_buf"
  incr renamed
}
puts "fill: $renamed instances renamed apart from nets"

# Written before extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
