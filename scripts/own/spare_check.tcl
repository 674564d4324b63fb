# Spare cell groups of a level against the spare stage's groups list
foreach name {LEVEL IN_DB GROUPS SPARE_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spares: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
foreach file [list $::env(IN_DB) $::env(GROUPS) $::env(SPARE_SETTINGS)] {
  if {![file readable $file]} {
    puts "FAIL $level $file is missing"
    exit 1
  }
}
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
if {$damage ni {"" group list output}} {
  puts "FAIL $level unknown damage '$damage'"
  exit 1
}
source $::env(SPARE_SETTINGS)
foreach name {spare_mixes spare_distance} {
  if {![info exists $name]} {
    puts "FAIL $level $::env(SPARE_SETTINGS) sets no $name"
    exit 1
  }
}

# A check's verdict: one line if it holds, else its first problems
set failures 0
proc verdict {problems passed} {
  if {[llength $problems] == 0} {
    puts "check: $::level $passed"
    return
  }
  foreach problem [lrange $problems 0 9] { puts "FAIL $::level $problem" }
  if {[llength $problems] > 10} { puts "FAIL $::level [expr {[llength $problems] - 10}] more like these" }
  incr ::failures
}

# Groups list
set groups [dict create]
set problems {}
set handle [open $::env(GROUPS)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string match #* $line]} continue
  if {![regexp {^(g\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(full|small)\s+(\d+)$} [string trim $line] -> group x y kind reach]} {
    lappend problems "groups list line $number not understood: $line"
  } elseif {[dict exists $groups $group]} {
    lappend problems "group $group is listed twice"
  } else {
    dict set groups $group $kind
  }
}
close $handle
if {[dict size $groups] == 0} {
  lappend problems "no groups in $::env(GROUPS)"
  verdict $problems ""
  exit 1
}
verdict $problems "groups list $::env(GROUPS) read, [dict size $groups] groups"
set middle [lindex [dict keys $groups] [expr {[dict size $groups] / 2}]]

if {$damage eq "list"} {
  dict unset groups $middle
  puts "damage: $level group $middle dropped from the list as read"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Damage on the database in memory
# Odb refuses to change a dont_touch cell or net, so the hold is lifted for the change and put back.
if {$damage eq "group"} {
  set net [$block findNet spare_${middle}_low]
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
  set destroyed 0
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(tie_${middle}\$|${middle}_)" [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr destroyed
  }
  puts "damage: $level group $middle destroyed, $destroyed cells"
}
if {$damage eq "output"} {
  set inst [$block findInst spare_${middle}_INVx1_0]
  set net [$block findNet spare_${middle}_low]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "FAIL $level no spare_${middle}_INVx1_0 or spare_${middle}_low to damage"
    exit 1
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  puts "damage: $level spare_${middle}_INVx1_0/Y connected to spare_${middle}_low"
}

# 1. Groups and their mixes
# Every group of the list holds its tie and exactly its mix, and every spare_ cell belongs to one.
set listed [dict create]
set expected [dict create]
set problems {}
dict for {group kind} $groups {
  set cells [list spare_tie_$group TIELOx1_ASAP7_75t_R]
  foreach {cell copies} [dict get $spare_mixes $kind] {
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend cells spare_${group}_${cell}_$copy ${cell}_ASAP7_75t_R
    }
  }
  set missing 0
  foreach {name master} $cells {
    dict set listed $name $group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not a $master"
    } else {
      dict set expected $name $group
    }
  }
  if {$missing} { lappend problems "group $group missing $missing of [expr {[llength $cells] / 2}] cells" }
}
set strays [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $listed $name]} continue
  if {[string match spare_clock_* $name] && ![regexp {^spare_clock_g\d+$} $name]} continue
  if {[regexp {^spare_(?:tie_|clock_)?(g\d+)} $name -> group] && ![dict exists $groups $group]} {
    dict incr strays $group
  } elseif {![regexp {^spare_clock_g\d+$} $name]} {
    lappend problems "unexpected spare cell $name"
  }
}
dict for {group count} $strays {
  lappend problems "group $group has $count cells in the database but is not in the list"
}
verdict $problems "[dict size $groups] groups each hold their tie and exactly their mix, no other spare cells"

# Tie nets, each driven by its group's holding tie
set tie_nets [dict create]
dict for {group kind} $groups {
  set tie [$block findInst spare_tie_$group]
  if {$tie eq "NULL"} continue
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL"} { dict set tie_nets $group $net }
}
set tie_names [lmap net [dict values $tie_nets] { $net getName }]

# Spare cells found, the holding ties apart
set spares {}
set flops {}
set spare_area 0
dict for {name group} $expected {
  if {[string match spare_tie_* $name]} continue
  set inst [$block findInst $name]
  lappend spares $inst
  set master [$inst getMaster]
  if {[regexp {^(SDF|DFF)} [$master getName]]} { lappend flops $inst }
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}

# 2. Inputs low, flop clocks on a branch
set problems {}
set clock_problems {}
foreach inst $spares {
  set group [dict get $expected [$inst getName]]
  if {![dict exists $tie_nets $group]} {
    lappend problems "[$inst getName] has no tie net, spare_tie_$group drives none"
    continue
  }
  set tie_net [dict get $tie_nets $group]
  set flop [expr {$inst in $flops}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {!($flop && $pin eq "CLK")} {
      if {$net ne $tie_net} { lappend problems "[$inst getName]/$pin is on $net_name, not [$tie_net getName]" }
      continue
    }
    if {$net eq "NULL" || [$net getName] in $tie_names} {
      lappend clock_problems "[$inst getName]/CLK is on $net_name, not a clock branch"
      continue
    }
    set driver [$net getFirstOutput]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(BUF|ICG)} $driver_master]} {
      lappend clock_problems "[$inst getName]/CLK is on net [$net getName], driven by\
        [expr {$driver eq "NULL" ? "no cell" : $driver_master}], not by a clock buffer or gate"
    }
  }
}
verdict $problems "inputs of [llength $spares] spare cells on their groups' tie nets"
verdict $clock_problems "clock pins of [llength $flops] spare flops on clock buffers' and gates' nets"

# 3. Outputs open
set problems {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend problems "spare output [$inst getName]/[[$iterm getMTerm] getName] drives net [[$iterm getNet] getName]"
  }
}
verdict $problems "outputs of [llength $spares] spare cells unconnected"

# 4. Spare flops off the scan chains
set problems {}
foreach inst $flops {
  set group [dict get $expected [$inst getName]]
  set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
  foreach pin {SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$tie_net eq "NULL" || $net ne $tie_net} {
      lappend problems "spare flop [$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not its tie net"
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} { lappend problems "spare flop [$inst getName]/QN drives net [$net getName]" }
}
if {[llength $flops] == 0} { lappend problems "no spare flops found" }
verdict $problems "[llength $flops] spare flops on no scan chain, SI and SE on their tie nets and QN open"

# 5. Spares held
set problems {}
foreach inst $spares {
  if {![$inst isDoNotTouch]} { lappend problems "spare cell [$inst getName] is not dont_touch" }
}
foreach inst [$block getInsts] {
  if {[string match spare_clock_* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend problems "spare clock buffer [$inst getName] is not dont_touch"
  }
}
dict for {group net} $tie_nets {
  if {![[$block findInst spare_tie_$group] isDoNotTouch]} { lappend problems "holding tie spare_tie_$group is not dont_touch" }
  if {![$net isDoNotTouch]} { lappend problems "tie net [$net getName] is not dont_touch" }
}
verdict $problems "[llength $spares] spare cells, their ties, tie nets and clock buffers dont_touch"

# 6. Reach of the groups
# A group's place is the mean of its cells' centres, the tie included.
set sums [dict create]
dict for {name group} $expected {
  set box [[$block findInst $name] getBBox]
  lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0 0}}] sx sy n
  dict set sums $group [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}] [incr n]]
}
set places [lmap {group sum} $sums { lassign $sum sx sy n; list [expr {$sx / $n}] [expr {$sy / $n}] }]
set limit [expr {double($spare_distance)}]
set worst 0.0
set worst_name ""
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* $name]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach place $places {
    lassign $place px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
set worst [expr {$worst / $dbu}]
set problems {}
if {$logic == 0} {
  lappend problems "no logic cells in $::env(IN_DB)"
} elseif {[llength $places] == 0} {
  lappend problems "no group placed, so no logic cell is in reach"
} elseif {$worst > $limit} {
  lappend problems [format "logic cell %s lies %.1f um from the nearest group, over the limit of %.1f um" \
    $worst_name $worst $limit]
}
verdict $problems [format "%d logic cells within %.1f um of a group, the farthest %s at %.1f um" \
  $logic $limit $worst_name $worst]

# Summary
set full [llength [lsearch -all [dict values $groups] full]]
puts [format "spares: %s %d groups (%d full, %d small), %d spare cells, %.1f um2;\
  logic within %.1f um of a group (limit %.1f um)" $level [dict size $groups] $full \
  [expr {[dict size $groups] - $full}] [llength $spares] [expr {$spare_area / $dbu / $dbu}] $worst $limit]
exit [expr {$failures > 0}]
