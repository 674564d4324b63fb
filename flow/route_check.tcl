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

# Router markers left after a route: every net with a pin within reroute_reach um of a marker,
# and the marked nets, routed again from their guides, for up to two rounds
# In rel_slice_spares_2 one M3 spacing marker against a grid via stack's pad stayed through the
# router's last iteration, and routing the marked net again alone gave it back (rel_slice_spares_1).
# With the 184 nets around it routed again the layout came out clean.
proc reroute_markers {drc_report end_iteration {reroute_reach 3.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reroute_reach * $dbu)}]
  for {set round 0} {$round < 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set nets [dict create]
    set boxes {}
    foreach {marker sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      foreach name [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
    if {![llength $boxes]} { error "reroute: [detailed_route_num_drvs] markers, none read from $drc_report" }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
      }
    }
    puts "reroute: [detailed_route_num_drvs] markers, [dict size $nets] nets around them routed again"
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 0
  }
}
