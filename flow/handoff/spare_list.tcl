# Spare cells and holding ties of a final database
read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Spares by group, each group's tie first
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_clock_* $name] && ![regexp {^spare_clock_g\d+$} $name]} {
    lappend rows [list "~ 0 $name" - clock $name $inst]
    continue
  }
  if {![regexp {^spare_(tie_|clock_)?(g\d+)} $name -> role group]} {
    puts "FAIL $name is a spare cell of no group"
    exit 1
  }
  set role [dict get {tie_ tie clock_ clock {} spare} $role]
  lappend rows [list "$group [expr {$role eq "spare"}] $name" $group $role $name $inst]
}
if {[llength $rows] == 0} {
  puts "FAIL no spare cells in $::env(IN_DB)"
  exit 1
}
set rows [lsort -dictionary -index 0 $rows]

set handle [open $::env(OUT_LIST) w]
puts $handle "# Spare cells of $design, written by flow/handoff/spare_list.tcl from $::env(IN_DB)"
puts $handle "# They are for a later fix in metal alone. Each group's holding tie keeps every spare input of"
puts $handle "# the group low, and every spare output is left open. Spare flops are clocked from a nearby clock"
puts $handle "# branch, with D, SI and SE tied low, and are on no scan chain. Where no branch is near, they hang"
puts $handle "# on a spare clock spine of the strip, whose buffers are listed at the end."
puts $handle "# x_um and y_um give the cell's origin, its lower left corner. A spare flop's note names its clock net."
puts $handle "# instance cell x_um y_um orientation group note"
set groups 0
set ties 0
set spares 0
set previous ""
foreach row $rows {
  lassign $row key group role name inst
  if {$group ne $previous && $group ne "-"} { incr groups }
  set previous $group
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if {$role eq "tie"} {
    set note "holds the group's inputs low"
    incr ties
  } elseif {$role eq "clock"} {
    set note "spare clock buffer, driving [[[$inst findITerm Y] getNet] getName]"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set note [expr {$clock eq "NULL" ? "-" : "clocked by [$clock getName]"}]
    incr spares
  } else {
    set note "-"
    incr spares
  }
  puts $handle [format "%s %s %.3f %.3f %s %s %s" $name $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient] $group $note]
}
close $handle
puts "spares: $design $groups groups, $spares spare cells and $ties holding ties in $::env(OUT_LIST)"
