# Output tables and clock insertion of a level's hand-off views
# Sourced after the level's parasitics and view clocks are read, with no derate set.

# Loads: none, then the kit's load axes of the cells that drive the ports, joined
# OpenSTA does not add a port's load to a net with parasitics: a load under the net's own
# capacitance changes nothing, and a larger one replaces the net by a lumped load. So only the
# first row holds the routed port nets; the others serve the arcs that write_timing_model does
# not make, whose port nets are short.
set view_loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64 737.28}

proc view_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.5f $value]
}

# Latest and earliest arrival and slew of every output, rise and fall, at each load
# Each output carries an output delay of 0 on clk_core. The latest arrival is the period less
# the setup slack and the earliest is the hold slack, as write_timing_model counts them; it
# keeps only the latest, so the early views take theirs from here.
proc write_output_tables {path corner} {
  global view_loads
  set period [get_property [get_clocks clk_core] period]
  set_output_delay 0 -clock clk_core [all_outputs]
  set handle [open $path w]
  puts $handle "# port load, then arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall\
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall (ps and fF, $corner, period $period)"
  foreach load $view_loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set values {}
      foreach property {slack_max_rise slack_max_fall} {
        set late [view_figure [get_property $port $property]]
        lappend values [expr {$late eq "none" ? "none" : [format %.5f [expr {$period - $late}]]}]
      }
      foreach property {slack_min_rise slack_min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [view_figure [get_property $port $property]]
      }
      puts $handle "[get_full_name $port] $load [join $values]"
    }
  }
  set_load 0 [all_outputs]
  close $handle
  puts "view: output tables of [llength [all_outputs]] ports at [llength $view_loads] loads in $path"
}

# Insertion of clk_core at every sink, rise to rise and fall to fall, partition and macro views'
# own insertion included. write_timing_model leaves the views' own insertion out.
proc write_clock_insertion {path corner} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks clk_core] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set handle [open $path w]
  puts $handle "# clk_core insertion at $corner: edge min max (ps), from report_clock_latency -include_internal_latency"
  set edge ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      puts $handle "$edge $early $late"
      incr found
      set edge ""
    }
  }
  close $handle
  if {$found != 2} {
    puts "view: report_clock_latency gave $found of the rise and fall insertions of clk_core"
    puts $text
    exit 1
  }
  puts "view: clock insertion in $path"
}
