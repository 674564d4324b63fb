# Leaf clock buffers in RVT
# The trees are built and balanced in SLVT, which shortened the slow corner's insertion by about a
# third. The leaves, the buffers that drive register clock pins, are three quarters of
# the clock cells and most of their power: on the first routed partition with SLVT clock cells
# (rel_slice_clock_1) the full-load waveform gave the clock cells 4.02 mW, and 3.04 with the
# leaves in RVT, while the registers' mean arrival moved from 307.5 to 305.0 ps at SS and from
# 213.3 to 206.1 at FF (placement estimates), since an RVT buffer loads its driver less.
# The Vt flavours share one layout, so the swap needs no new placement or routing.
# Buffers that drive a hardened partition's clock pin are trunk, not leaves, and stay. So do the
# memories' own leaves: the macros' inputs hold for 50 ps at FF, and with an RVT leaf behind
# u_bank1.u_macro sign-off read hold +9.4 ps at its addr_in[1] in BIST mode (rel_slice_leaf_3).
proc clock_leaf_buffers {buffers} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $buffers [$master getName]] < 0} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set registers 0
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock]} {
        incr blocks
      } elseif {[$load isSequential] && ![string match ICG* [$load getName]]} {
        incr registers
      }
    }
    if {$registers && !$blocks} { lappend leaves $inst }
  }
  return $leaves
}

# A leaf whose clock pins then see more than max_slew ps (at the session's slowest corner) goes
# back to SLVT. In the first trial one register of the writeback macros' BIST logic, far from its
# leaf, came to 61.8 ps at TT in sign-off (81.2 at SS), over the 60 ps limit, while every other
# clock pin stayed under 41 ps at TT (60 at SS).
proc swap_clock_leaves {buffers max_slew} {
  set swapped {}
  set kept 0
  foreach inst [clock_leaf_buffers $buffers] {
    set name [[$inst getMaster] getName]
    if {![regsub {_SL$} $name {_R} rvt]} { incr kept; continue }
    set master [[ord::get_db] findMaster $rvt]
    if {$master eq "NULL"} { error "clock leaves: no master $rvt" }
    $inst swapMaster $master
    dict set swapped [$inst getName] [list $inst $name]
  }
  # Worst clock pin slew behind each swapped leaf
  set worst {}
  foreach pin [sta::all_registers -clock_pins] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set leaf [[sta::sta_to_db_inst [$driver instance]] getName]
    if {![dict exists $swapped $leaf]} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $leaf] || $slew > [dict get $worst $leaf]} { dict set worst $leaf $slew }
  }
  set back 0
  dict for {leaf slew} $worst {
    if {$slew <= $max_slew} continue
    lassign [dict get $swapped $leaf] inst name
    $inst swapMaster [[ord::get_db] findMaster $name]
    puts [format "clock leaves: %s kept in SLVT, %.1f ps at its clock pins in RVT" $leaf $slew]
    incr back
  }
  puts "clock leaves: [expr {[dict size $swapped] - $back}] leaf buffers swapped to RVT, $back kept in SLVT for\
    slew, $kept not SLVT"
  if {[dict size $swapped] == $back} { error "clock leaves: no leaf buffer swapped" }
}
