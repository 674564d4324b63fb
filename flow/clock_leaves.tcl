# Leaf clock buffers in RVT
# The trees are built and balanced in SLVT, which shortened the slow corner's insertion by about a
# third. The leaves, the buffers that drive register or memory clock pins, are three quarters of
# the clock cells and most of their power: on the first routed partition with SLVT clock cells
# (rel_slice_clock_1) the full-load waveform gave the clock cells 4.02 mW, and 3.04 with the
# leaves in RVT, while the registers' mean arrival moved from 307.5 to 305.0 ps at SS and from
# 213.3 to 206.1 at FF (placement estimates), since an RVT buffer loads its driver less.
# The Vt flavours share one layout, so the swap needs no new placement or routing.
# Buffers that drive a hardened partition's clock pin are trunk, not leaves, and stay.
proc clock_leaf_buffers {buffers} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $buffers [$master getName]] < 0} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set registers 0
    set partitions 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock]} {
        if {[string match fake* [$load getName]]} { incr registers } else { incr partitions }
      } elseif {[$load isSequential] && ![string match ICG* [$load getName]]} {
        incr registers
      }
    }
    if {$registers && !$partitions} { lappend leaves $inst }
  }
  return $leaves
}

proc swap_clock_leaves {buffers} {
  set swapped 0
  set kept 0
  foreach inst [clock_leaf_buffers $buffers] {
    set name [[$inst getMaster] getName]
    if {![regsub {_SL$} $name {_R} rvt]} { incr kept; continue }
    set master [[ord::get_db] findMaster $rvt]
    if {$master eq "NULL"} { error "clock leaves: no master $rvt" }
    $inst swapMaster $master
    incr swapped
  }
  puts "clock leaves: $swapped leaf buffers swapped to RVT, $kept not SLVT"
  if {!$swapped} { error "clock leaves: no SLVT leaf buffer found" }
}
