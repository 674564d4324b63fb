# rel_top setup margin apart from its lockup latches, one mode a session
source flow/asap7.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Mode, corner and files
if {![info exists ::env(MODE)]} { fail "no MODE given" }
set mode $::env(MODE)
set corner [setting CORNER SS]
set lib_dir [setting LIB_DIR build/lib]
set db_file [setting IN_DB build/signoff/rel_top/layout/final.odb]
set spef_file [setting SPEF build/signoff/rel_top/parasitics/$corner.spef]
set slice_lib [setting SLICE_LIB build/rel_slice_views/rel_slice_$corner.lib]
set sdc_file [setting SDC constraints/rel_top_$mode.sdc]
set label "$mode $corner"

# Inputs as sign-off reads them
set libs [concat [liberty_files $corner] [list $slice_lib] $macro_libs]
foreach file [concat $libs [list $db_file $spef_file $sdc_file]] {
  if {![file readable $file]} { fail "$label: no file $file" }
}
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $db_file
proc read_parasitics {} {
  if {[catch { read_spef $::spef_file } message]} { fail "$::label: $::spef_file unread ($message)" }
}
read_parasitics

# Constraints of the mode, from the project's root
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner] \
                        SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Parasitics again, and their coverage
# The port budgets asked for clock arrivals, after which the nets keep their reduced models and miss
# the SDC's later loads. Read the parasitics again, as sign-off does.
read_parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partly]} {
  fail "$label: no parasitic annotation report"
}
# The AXI4-Lite inputs that the register map leaves unread drive no wire, so a good run still lists
# about thirty drivers without parasitics.
set nets [llength [get_nets *]]
if {$none + $partly > 0.01 * $nets} { fail "$label: [expr {$none + $partly}] of $nets nets lack parasitics from $spef_file" }

# Lockup latches
set latches [all_registers -level_sensitive -cells]
if {![llength $latches]} { fail "$label: no latches in $db_file" }
set latch_pins {}
foreach pin [get_pins -of_objects $latches] { dict set latch_pins [get_full_name $pin] 1 }
proc at_latch {pin} { dict exists $::latch_pins [get_full_name $pin] }
puts "latches: [llength $latches]"

# Worst path apart from the latches
# Latch paths are left out because a latch that borrows closes its own path at zero slack and hands
# the borrowed time on to the paths it launches, which hides the margin of every other path.
set overall [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Each search frees the paths of the one before, so keep only their slacks and pins.
set ends [lmap end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
  list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]
}]
if {![llength $ends]} { fail "$label: no setup paths" }

proc clean_path {endpoint} {
  set depth 200
  set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count $depth -endpoint_path_count $depth -sort_by_slack]
  foreach path $paths {
    if {![at_latch [get_property $path startpoint]]} { return $path }
  }
  if {[llength $paths] >= $depth} { fail "$::label: the $depth worst paths to [get_full_name $endpoint] all start at latches" }
  return ""
}

set worst ""
foreach end $ends {
  lassign $end slack start endpoint
  if {$worst ne "" && $slack >= [lindex $worst 0]} break
  if {[at_latch $endpoint]} continue
  if {[at_latch $start]} {
    set path [clean_path $endpoint]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $endpoint] }
}
if {$worst eq ""} { fail "$label: every setup path starts or ends at a latch" }
sta::report_path_end [clean_path [lindex $worst 2]]

# Borrowing at each latch, from its full report
# Where no latch borrows, name the one with the least slack, the nearest to borrowing.
set borrowing 0
set largest ""
foreach pin [all_registers -level_sensitive -data_pins] {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -group_path_count 10 -endpoint_path_count 10 -format full -digits 3
  set report [sta::redirect_string_end]
  set most 0
  foreach block [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    if {![regexp {(\S+)\s+\S+\s+time borrowed from endpoint} $block -> borrow]} continue
    if {![regexp {max time borrow\s+(\S+)} $block -> limit]} { fail "$label: no borrow limit in the report on [get_full_name $pin]" }
    if {![regexp {(\S+)\s+slack \(} $block -> slack]} { fail "$label: no slack in the report on [get_full_name $pin]" }
    set most [expr {max($most, $borrow)}]
    if {$largest eq "" || $borrow > [lindex $largest 0] || $borrow == [lindex $largest 0] && $slack < [lindex $largest 3]} {
      set largest [list $borrow $limit [get_full_name [get_cells -of_objects $pin]] $slack]
    }
  }
  if {$most > 0} { incr borrowing }
}
if {$largest eq ""} { fail "$label: no latch reports a borrow" }
puts "latches borrowing: $borrowing of [llength $latches]"

# Figures
puts [format "worst: %s setup %+.1f ps overall" $label $overall]
lassign $worst slack start endpoint
puts [format "margin: %s setup %+.1f ps without latches (from %s to %s); largest borrow %.1f ps of %.1f ps at %s" \
  $label $slack [get_full_name $start] [get_full_name $endpoint] {*}[lrange $largest 0 2]]
