# Arrivals of the top's register groups and of the partitions' clock pins
# Shared by the tree and repair stages; each session has one corner.

# Registers below a net, through buffers and inverters
# Spare flops are clocked but time nothing, so they are left out.
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match spare_* [[$iterm getInst] getName]]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

# Mean rise arrival at some pins, in ps, midway between early and late
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  if {!$count} { error "no clock arrival at [llength $pins] pins" }
  return [expr {$sum / $count * 1e12}]
}

# The partitions' registers' mean clock arrival, which the partition's views carry at their head
# (flow/views.tcl); the partition's port budgets count from it. The view's latency midway between
# its shortest and longest clock path came within 3 ps of it with SLVT leaves, but with RVT
# register leaves and SLVT memory leaves the shortest path, to a memory, fell to give a midpoint
# of 256.5 ps at SS against a mean near 272 (rel_slice_leaf_4). Balanced to the longest path (476
# ps at SS against a mean of 411 in 1.0), the top's registers stood 65 ps late.
proc view_latency {corner} {
  set handle [open [slice_liberty $corner]]
  set head [read $handle 200]
  close $handle
  if {![regexp {mean register clock arrival: ([0-9.]+) ps} $head -> value]} {
    error "[slice_liberty $corner] has no mean register clock arrival at its head"
  }
  return $value
}

# Case analysis of the functional or the shift clock of the register domain
proc set_clock_mode {mode} {
  set value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $value [get_ports test_mode]
  set_case_analysis $value [get_ports scan_en]
}
proc unset_clock_mode {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}

# The partitions' clock pins
proc partition_clock_pins {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_design} continue
    set name "[$inst getName]/clk"
  }]
}

# Register groups: their tap, registers and mode. The register domain's registers are timed
# from the divider's tap in functional mode and from the multiplexer's in shift.
proc clock_groups {} {
  set block [ord::get_db_block]
  set register_pins [registers_below [$block findNet clk_reg]]
  return [dict create \
    core0 [list clk_tap_core0 [registers_below [$block findNet clk_tap_core0]] func] \
    core1 [list clk_tap_core1 [registers_below [$block findNet clk_tap_core1]] func] \
    stage0 [list clk_tap_stage0 [registers_below [$block findNet clk_tap_stage0]] func] \
    stage1 [list clk_tap_stage1 [registers_below [$block findNet clk_tap_stage1]] func] \
    reg [list clk_tap_reg $register_pins func] \
    shift [list clk_tap_shift $register_pins shift]]
}

# Partition pins, the view's latency and each group, in one line
proc report_clock_groups {label corner} {
  set_clock_mode func
  set line [format "%s: %s partition clock pins %.1f ps, view latency %.1f ps" $label $corner \
    [mean_arrival [partition_clock_pins]] [view_latency $corner]]
  dict for {group item} [clock_groups] {
    lassign $item tap pins mode
    set_clock_mode $mode
    append line [format ", %s %.1f" $group [mean_arrival $pins]]
  }
  unset_clock_mode
  puts $line
}
