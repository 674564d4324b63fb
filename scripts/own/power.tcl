# Netlist of a level, or its power from a simulation's activity (typical corner, functional mode)
# IN_DB; OUT_NETLIST and OUT_SDC to write the netlist and the mode's constraints; else VCD, SCOPE,
# PORTS, PERIOD_PS, VIEWS, UNANNOTATED and SPEF (empty: placement estimates)
source flow/asap7.tcl
source $::env(SETTINGS)
read_db $::env(IN_DB)
# Verilator refuses an instance named as a net
foreach inst [[ord::get_db_block] getInsts] {
  if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_instance" }
}
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_NETLIST)
  read_views TT 0
  if {[info procs slice_liberty] ne ""} { read_liberty [slice_liberty TT] }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $::env(OUT_SDC)
  exit 0
}

# Macro and partition views with combinational output arcs
# OpenSTA carries activity across no clock-to-output arc, so the waveform's activity on the pins
# behind a macro or a partition would be read and then never used. Sign-off's power makes the
# same change.
set blocks $macro_libs
if {[info procs slice_liberty] ne ""} { lappend blocks [slice_liberty TT] }
set macro_libs {}
foreach library $blocks {
  set handle [open $library]
  set text [read $handle]
  close $handle
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  lappend macro_libs $::env(VIEWS)/[file tail $library]
  set handle [open [lindex $macro_libs end] w]
  puts -nonewline $handle $text
  close $handle
}
read_views TT 0

# Port drivers and loads of the mode, no clocks
# OpenSTA gives the pins of a defined clock's tree the SDC's rate rather than the waveform's, except
# behind a clock gate. read_vcd insists on a clock, so a virtual one stands in.
read_sdc $::env(PORTS)
create_clock -name waveform -period $::env(PERIOD_PS)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_estimates
  estimate_parasitics -placement
}

# Activity of the design's scope
if {[catch {read_vcd -scope $::env(SCOPE) $::env(VCD)} message]} {
  puts "FAIL read_vcd of $::env(VCD): $message"
  exit 1
}

# Pins with activity from the waveform, counted as sign-off counts them
set pins 0
set annotated 0
set still 0
set left [open $::env(UNANNOTATED) w]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set activity [get_property $pin activity]
    if {[lindex $activity 2] eq "vcd"} {
      incr annotated
      if {[lindex $activity 0] == 0} { incr still }
    } else {
      puts $left "[get_full_name $pin] [get_property $inst ref_name] [lindex $activity 2]"
    }
  }
}
close $left
puts "activity: $annotated of $pins pins, $still of them without a transition"
report_power -digits 6
