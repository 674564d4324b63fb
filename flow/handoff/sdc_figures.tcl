# Worst slack of a level under one mode's constraints and the slack at every port, in ps, and the
# constraints as the timer resolved them
# A port with no timing path, or held by case analysis, reads an odd figure that need not repeat
# from one tool to the other.
proc sdc_figure {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.3f $value]
}

proc write_sdc_figures {handle resolved} {
  write_sdc -no_timestamp -digits 6 $resolved
  puts $handle "slack setup [sdc_figure [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $handle "slack hold [sdc_figure [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $handle "port [get_full_name $port] [sdc_figure [get_property $port slack_max]] [sdc_figure [get_property $port slack_min]]"
  }
}
