# One hand-off SDC of one level, mode and corner in plain sta, on the hand-off's files alone
# DESIGN, CORNER, NETLIST, SPEF, SDC, OUT_FIGURES; PARTITION_LIB at the top
source flow/asap7.tcl
suppress_msg 1212 1111 1140

set corner $::env(CORNER)
foreach lib [concat [liberty_files $corner] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(PARTITION_LIB)]} {
  read_liberty $::env(PARTITION_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
report_parasitic_annotation

puts "sdc: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "sdc: read"

# The constraints as resolved, the worst slack and the slack at every port as the timer gives it
write_sdc -no_timestamp -digits 6 $::env(OUT_FIGURES).sdc
proc figure {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.3f $value]
}
set handle [open $::env(OUT_FIGURES) w]
puts $handle "slack setup [figure [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "slack hold [figure [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $handle "port [get_full_name $port] [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]"
}
puts $handle "end"
close $handle
