# Timing view of the routed top with its partitions, at one corner
# One corner a session: with several loaded, every view gets the slow clock to output.
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count 2

set corner $::env(VIEW_CORNER)
read_db $::env(IN_DB)
read_views $corner 0
read_liberty -max $::env(SLICE_LIB)
# The partition's early view gives its earliest clock to output, for the top's early view
read_liberty -min $::env(SLICE_EARLY_LIB)
read_sdc $::env(VIEW_SDC)

# Sign-off's parasitics of the final layout
read_spef $::env(IN_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB).raw
puts "view: $::env(OUT_LIB).raw at $corner from $::env(IN_DB), $::env(IN_SPEF) and $::env(SLICE_LIB)"

# On-chip variation behind each port
# write_timing_model leaves set_timing_derate out, so each input's worst slack is taken for a
# rising and a falling input, without and with the top's derates, and flow/view_derates.py adds
# the difference to the view's setup and hold values. Each output's arrival is written too.
# These figures also give the arcs that write_timing_model cannot make: those to clk_reg, a
# generated clock, and those of the pins that the view holds by case analysis.
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
proc input_figures {port} {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  return $values
}
proc edge_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    dict set figures [get_full_name $port] [input_figures $port]
  }
  set period [get_property [get_clocks clk_core] period]
  foreach port [all_outputs] {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[string is double -strict $late] && abs($late) < 1e20} {
      dict set figures [get_full_name $port] [list [expr {$period - $late}] $early]
    } else {
      dict set figures [get_full_name $port] {none none}
    }
  }
  return $figures
}
set plain [edge_figures]
set derate_lines {}
set handle [open $::env(DERATE_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate } $line]} {
    lappend derate_lines $line
  }
}
close $handle
if {![llength $derate_lines]} {
  puts "view: no set_timing_derate in $::env(DERATE_SDC)"
  exit 1
}
foreach line $derate_lines {
  eval $line
  puts "view derate: $line"
}
set derated [edge_figures]

# Pins held by case analysis
# test_mode is timed with scan_en held at 0 and scan_en with test_mode held at 0. The clock
# multiplexer selects on both together, so the functional clock network stays as it is.
foreach {pin other} {test_mode scan_en scan_en test_mode} {
  unset_case_analysis [get_ports $pin]
  unset_timing_derate
  dict set plain $pin [input_figures [get_ports $pin]]
  foreach line $derate_lines { eval $line }
  dict set derated $pin [input_figures [get_ports $pin]]
  set_case_analysis 0 [get_ports $pin]
  puts "view: $pin timed with $other held at 0"
}

set handle [open $::env(OUT_LIB).derates w]
puts $handle "# pin, then without and with derates: inputs slack_max_rise slack_max_fall\
  slack_min_rise slack_min_fall, outputs arrival_max arrival_min (ps, $corner)"
dict for {name values} $plain {
  puts $handle "$name [join $values] [join [dict get $derated $name]]"
}
close $handle
puts "view: derates of [dict size $plain] pins in $::env(OUT_LIB).derates"

# Output tables and clock insertion, without derates or input delays
unset_timing_derate
unset_input_delay -clock clk_core [all_inputs -no_clocks]
source flow/handoff/view_tables.tcl
write_output_tables $::env(OUT_LIB).tables $corner
write_clock_insertion $::env(OUT_LIB).clock $corner
