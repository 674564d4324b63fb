# Output tables and clock insertion of the routed partition at one corner, for its early view
source flow/asap7.tcl
source $::env(SETTINGS)
set_thread_count 2

set corner $::env(VIEW_CORNER)
read_db $::env(IN_DB)
read_views $corner 0
read_sdc constraints/${design}_view.sdc

# Sign-off's parasitics of the final layout, as the partition's views read them
read_spef $::env(IN_SPEF)

source flow/handoff/view_tables.tcl
write_output_tables $::env(OUT_TABLES) $corner
write_clock_insertion $::env(OUT_CLOCK) $corner
