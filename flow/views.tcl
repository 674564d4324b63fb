# Abstract, or one corner's timing view, of the routed partition
# One corner a session: with several loaded, every view gets the slow clock to output.
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(IN_DB)

# Abstract
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  puts "view: $::env(OUT_LEF) from $::env(IN_DB)"
  exit
}

set corner $::env(VIEW_CORNER)
read_views $corner 0
read_sdc constraints/${design}_view.sdc

# Sign-off's parasitics of the final layout
# With OpenROAD's own extraction the clock of the partition's registers came up to 40 ps early
# at FF against sign-off's, and the top then read hold at the slice edge 50 ps better than flat
# timing did.
read_spef $::env(IN_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)
puts "view: $::env(OUT_LIB) at $corner from $::env(IN_DB)"
