# rel_top timing of the final layout at one corner, on extracted parasitics
source flow/asap7.tcl
source $::env(SETTINGS)
source flow/top/clocks.tcl
set_thread_count $thread_count

set corner $::env(REPORT_CORNER)
read_db $::env(IN_DB)
read_views $corner 0
read_liberty [slice_liberty $corner]
set ::clock_tree_built 1
read_sdc $flow_sdc

# Cut resistances as sign-off extracts them
# The database has none. In the partition, extraction without them put the register clock up
# to 40 ps early at FF against sign-off's.
set handle [open $platform_dir/setRC.tcl]
set rc_text [read $handle]
close $handle
foreach {line name kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(IN_DB)]_$corner.spef
write_spef $spef
read_spef $spef

report_design_area
puts [format "slack %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_clock_groups skew $corner

# Latency and spread of the top's registers
lassign [::clock_arrival::measure clk_core] name pins means
dict for {scene mean} $means {
  set times [lmap {pin scenes} $pins { dict get $scenes $scene }]
  puts [format "skew %s: mean latency %.1f ps, %.1f to %.1f ps over %d registers" $corner [expr {$mean * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [dict size $pins]]
}
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
