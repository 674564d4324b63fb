# Routing result: open nets and router markers end the stage
# A stage that leaves either writes its database under another name and fails, so that make
# stops there and no later stage or sign-off reads a dirty layout.
proc check_routing {stage drc_report out_db} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  # the router's own count after its last pass in this session, and its report for the list
  if {[catch {detailed_route_num_drvs} markers]} { set markers "" }
  if {$markers eq "" && ![file exists $drc_report]} {
    puts "$stage: FAIL, neither a router count nor the report $drc_report"
    exit 1
  }
  set text ""
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
  }
  set markers [expr {max($markers eq "" ? 0 : $markers, [regexp -all -line {^\s*violation type} $text])}]
  puts "$stage: [llength $unrouted] nets unrouted, $markers router markers"
  if {[llength $unrouted] == 0 && $markers == 0} return
  foreach name [lrange $unrouted 0 19] { puts "$stage: unrouted $name" }
  foreach marker [lrange [regexp -all -inline {violation type[^\n]*\n[^\n]*\n[^\n]*} $text] 0 19] {
    puts "$stage: marker [regsub -all {\s+} $marker { }]"
  }
  set failed [file rootname $out_db]_failed.odb
  write_db $failed
  puts "$stage: FAIL, the layout is written to $failed for diagnosis, not to $out_db"
  exit 1
}
