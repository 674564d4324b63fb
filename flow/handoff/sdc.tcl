# Reference registers of one mode's port budgets at one corner, chosen on the final layout as in
# sign-off's timing session of that mode and corner, with the slack that the own constraints give
# SETTINGS, IN_DB, CORNER, IN_SPEF, MODE_SDC, OUT_PINS (and OUT_PINS.sdc, as resolved); SLICE_LIB at the top
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count 2

set corner $::env(CORNER)
read_db $::env(IN_DB)
read_views $corner 0
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}
read_spef $::env(IN_SPEF)

# Every answer of at_mean_arrival
# The mode's constraints source sign-off's sdc.tcl, which defines at_mean_arrival afresh each time,
# so the wrapper goes in after every such source.
set arrivals {}
proc wrap_arrival {command code result operation} {
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} return
  catch {rename ::signoff_at_mean_arrival {}}
  rename ::at_mean_arrival ::signoff_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [signoff_at_mean_arrival $clock]
    set pin -
    if {[dict exists $words -reference_pin]} {
      set pin [get_full_name [dict get $words -reference_pin]]
    }
    lappend ::arrivals [list [dict get $words -clock] $pin]
    return $words
  }
}
trace add execution source leave wrap_arrival

# As sign-off reads them on a built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
if {![llength $arrivals]} {
  puts "pins: $::env(MODE_SDC) never called at_mean_arrival"
  exit 1
}

source flow/handoff/sdc_figures.tcl
set handle [open $::env(OUT_PINS) w]
puts $handle "# written by flow/handoff/sdc.tcl"
puts $handle "corner $corner"
puts $handle "database $::env(IN_DB)"
puts $handle "parasitics $::env(IN_SPEF)"
if {[info exists ::env(SLICE_LIB)]} {
  puts $handle "partition $::env(SLICE_LIB)"
}
puts $handle "constraints $::env(MODE_SDC)"
foreach arrival $arrivals {
  puts $handle "arrival [join $arrival]"
  puts "pins: at_mean_arrival [lindex $arrival 0] gave [lindex $arrival 1] at $corner"
}
write_sdc_figures $handle $::env(OUT_PINS).sdc
close $handle
