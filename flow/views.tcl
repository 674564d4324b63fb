# Abstract, or one corner's timing view, of the routed partition
# One corner a session: with several loaded, every view gets the slow clock to output.
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)

# Abstract
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  puts "view: $::env(OUT_LEF) from $::env(IN_DB)"
  exit
}

set corner $::env(VIEW_CORNER)
read_views $corner 0
read_sdc constraints/${design}_view.sdc

# Sign-off's parasitics of the final layout
# With OpenROAD's own extraction the clock of the partition's registers came up to 40 ps early
# at FF against sign-off's, and the top then read hold at the slice edge 50 ps better than flat
# timing did.
read_spef $::env(IN_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB).raw
puts "view: $::env(OUT_LIB).raw at $corner from $::env(IN_DB)"

# The registers' mean clock arrival, the partition's own reference for its port budgets, heads the
# view as a comment: the top balances its registers to it. It is timed as the view is, from an
# ideal clock port.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk_core]
set handle [open $::env(OUT_LIB).raw]
set text [read $handle]
close $handle
set handle [open $::env(OUT_LIB).raw w]
puts $handle [format "/* mean register clock arrival: %.1f ps */" $mean]
puts -nonewline $handle $text
close $handle
puts [format "view: mean register clock arrival %.1f ps at %s" $mean $corner]

# On-chip variation behind each edge pin
# write_timing_model leaves set_timing_derate out of the setup and hold values, so they hold the
# partition's clock and data paths without their on-chip variation. Each input's worst slack is
# taken, for a rising and a falling input, without and with the partition's derates (the
# set_timing_derate lines of its clock constraints, read from that file); flow/view_derates.py
# adds the difference to the view's setup and hold values. Clock to output is a cell arc, which
# the top derates as its own; each output's derated arrival is written beside it for the check.
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
proc edge_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set figures [get_full_name $port] $values
  }
  # Outputs carry an output delay of 0 against an ideal capture edge: the latest arrival is the
  # period less the setup slack, the earliest the hold slack.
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
# VIEW_DERATE_EXTRA widens every derate, for the check that a view value follows the derate.
set extra [expr {[info exists ::env(VIEW_DERATE_EXTRA)] ? $::env(VIEW_DERATE_EXTRA) : 0.0}]
set derate_lines 0
foreach line [split [read [set handle [open constraints/${design}_clock.sdc]]] "\n"] {
  if {[regexp {^set macro_cells } $line]} { eval $line }
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)(.*)$} $line -> side value rest]} {
    set value [expr {$side eq "late" ? $value + $extra : $value - $extra}]
    eval "set_timing_derate -$side $value $rest"
    puts "view derate: -$side $value$rest"
    incr derate_lines
  }
}
close $handle
if {$derate_lines == 0} {
  puts "view: no set_timing_derate in constraints/${design}_clock.sdc"
  exit 1
}
set derated [edge_figures]
set handle [open $::env(OUT_LIB).derates w]
puts $handle "# pin, then without and with derates: inputs slack_max_rise slack_max_fall\
  slack_min_rise slack_min_fall, outputs arrival_max arrival_min (ps, $corner)"
dict for {name values} $plain {
  puts $handle "$name [join $values] [join [dict get $derated $name]]"
}
close $handle
puts "view: derates of [dict size $plain] pins in $::env(OUT_LIB).derates"
