# Flat timing of rel_top with its partitions' netlists and parasitics: one mode, one corner
# LIBS, SLICE_OUT, TOP_OUT, SLICE_SPEF, SDC (the top's resolved constraints), MODE, CORNER
# timing groups on output pins of a few cells
suppress_msg 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(SLICE_OUT)/layout/final.v
read_verilog $::env(TOP_OUT)/layout/final.v
link_design rel_top

# Parasitics: the top's, and the partition's on each copy
read_spef $::env(TOP_OUT)/parasitics/$::env(CORNER).spef
set copies [get_cells -filter "ref_name == rel_slice" *]
if {[llength $copies] != 8} { puts "FAIL [llength $copies] partitions linked, not 8"; exit 1 }
foreach copy $copies { read_spef -path [get_full_name $copy] $::env(SLICE_SPEF) }

# The resolved constraints were written in ns and fF, the kit's Liberty counts in ps
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)
set_cmd_units -time ps -capacitance fF
# Macro views are typical only, as in the partition's SDC
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

report_parasitic_annotation
puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $::env(MODE) $::env(CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Slice-edge ports alone, worst path each way
proc edge_worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} { return "no path" }
  return [format "%.1f ps (%s to %s)" {*}$worst]
}
set edge_inputs [get_ports -filter "direction == input" sl*]
set edge_outputs [get_ports -filter "direction == output" sl*]
puts "edge $::env(MODE) $::env(CORNER): inputs setup [edge_worst max -from $edge_inputs]"
puts "edge $::env(MODE) $::env(CORNER): inputs hold [edge_worst min -from $edge_inputs]"
puts "edge $::env(MODE) $::env(CORNER): outputs setup [edge_worst max -to $edge_outputs]"
puts "edge $::env(MODE) $::env(CORNER): outputs hold [edge_worst min -to $edge_outputs]"

# Insertion delay and skew over every sink of both levels, macros and lockup latches included
report_clock_latency -digits 1
