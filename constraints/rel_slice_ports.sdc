# Port budgets of rel_slice, after clocks, case analysis and loads
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set slice_inputs [get_ports {rpt_valid rpt_dirty rpt_sync rpt_scope[*] rpt_set[*] tagq_ready
  tagr_valid tagr_scope[*] tagr_dirty[*] secq_ready secd_valid secd_set[*] secd_way[*]
  secd_sector[*] secd_data[*] secd_mask[*] wb_ready}]
set slice_outputs [get_ports {rpt_ready rpt_sync_req tagq_valid tagq_set[*] secq_valid secq_set[*]
  secq_way[*] secq_sector[*] wb_valid wb_set[*] wb_way[*] wb_sector[*] wb_data[*] wb_strb[*]
  eng_active}]
set north_inputs [get_ports {rst_n test_mode scan_en scan_in[*] cmd_valid cmd_scope[*] cfg_enable
  cfg_exact_req cfg_idle_hold[*] bist_mode bist_valid bist_group[*] bist_write bist_addr[*]
  bist_data}]
set north_outputs [get_ports {scan_out[*] cmd_done sts_exact sts_idle sts_rpt_event sts_wb_event
  bist_fail}]
set_load 5 $slice_outputs
set_load 10 $north_outputs

set outside [at_mean_arrival clk_core]

# Slice edge
# The top gives the slice edge 440 ps at its own pins. Its port buffer and the stub across
# the south channel take about 40 ps at SS. The top also derates the trunk from its root to
# our clock pin, late on its launching register and early on our capture, which costs
# 0.1 times the pin's insertion, 35 ps at SS at 350 ps. That makes 515 ps; we keep 525.
# For hold the same derates take about 22 ps at FF (220 ps at the pin), against at least
# 10 ps of port buffer and stub, so the inputs hold from 15 ps before the mean register.
set_input_delay {*}$outside -max 525 $slice_inputs
set_input_delay {*}$outside -min -15 $slice_inputs
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# North edge
# Registered at both ends: up to 500 ps of top wire from the row's centre, plus the top
# register's clock to output or setup and its clock arrival, make 600 ps outside.
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
