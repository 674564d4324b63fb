# One level and corner in sta, from its final netlist or from its view in a wrapper
source flow/asap7.tcl
# Liberty notes that the flow's sessions leave out too
suppress_msg 1212 1111 1140

set side $::env(CHECK_SIDE)
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)

if {$side eq "netlist"} {
  foreach lib [concat [liberty_files $corner] $macro_libs] { read_liberty $lib }
  foreach lib $::env(CHECK_BLOCK_LIBS) { read_liberty $lib }
  foreach lib $::env(CHECK_BLOCK_EARLY_LIBS) { read_liberty -min $lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation -report_unannotated
  read_sdc $::env(CHECK_SDC)
} else {
  read_liberty -max $::env(CHECK_VIEW)
  if {$::env(CHECK_EARLY_VIEW) ne ""} { read_liberty -min $::env(CHECK_EARLY_VIEW) }
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design}_view_wrapper
  create_clock -name clk_core -period $::env(CHECK_PERIOD) [get_ports clk]
}
set_propagated_clock [all_clocks]

# Environment of both sessions
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set_load $::env(CHECK_LOAD) [all_outputs]

set handle [open $::env(CHECK_FIGURES) w]
puts $handle "# Written by scripts/own/view_check.tcl, $side of $design at $corner"
puts $handle "period [get_property [get_clocks clk_core] period]"

# clk_core's latency over every sink, internal latency of views and macros included
proc clock_latency {handle label} {
  with_output_to_variable report {
    report_clock_latency -clock [get_clocks clk_core] -include_internal_latency -digits 4
  }
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\n.*?\n\\s*(\\S+)\\s+(\\S+) latency\n" $report -> low high]} {
      puts $handle "clock $label $edge none none"
      continue
    }
    puts $handle "clock $label $edge $low $high"
  }
  puts $report
}
clock_latency $handle plain

# The level's on-chip variation
set derate_lines 0
set derate_handle [open $::env(CHECK_DERATE_SDC)]
foreach line [split [read $derate_handle] "\n"] {
  if {[regexp {^set macro_cells } $line]} { eval $line }
  if {[regexp {^set_timing_derate } $line]} {
    # A view has no macros inside, and the macro lines with no cells would go unnoticed
    if {[string match {*$macro_cells*} $line] && [llength $macro_cells] == 0} {
      puts "derate: no macro cells, left out: $line"
      continue
    }
    eval $line
    puts "derate: $line"
    incr derate_lines
  }
}
close $derate_handle
puts $handle "derates $derate_lines"
clock_latency $handle derated

# A port with no path can read as zero slack rather than INF (unloaded inputs, constant ones), so a
# zero is kept only where a path is found.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || $slack != 0} { return $slack }
  regexp {slack_(max|min)_(rise|fall)} $property -> delay edge
  set end [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  if {[llength [find_timing_paths -path_delay $delay -${edge}_$end $port]] == 0} { return none }
  return $slack
}

proc port_figures {handle phase ports} {
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [port_slack $port $property]
    }
    puts $handle "port $phase [get_property $port direction] [get_full_name $port] [join $values]"
  }
}
port_figures $handle all [concat [all_inputs -no_clocks] [all_outputs]]
foreach port [get_property [get_clocks clk_core] sources] {
  puts $handle "port all clock [get_full_name $port] none none none none"
}

# Ports held by case analysis, each in a phase of its own with the others still held
foreach name $::env(CHECK_HELD_PORTS) {
  set port [get_ports $name]
  unset_case_analysis $port
  port_figures $handle $name $port
  set_case_analysis 0 $port
}

puts $handle "end"
close $handle
