# bsr_top constraints shared by every mode

# Outside drivers and loads
# The drivers stay out of a session that writes timing views, because a
# view would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views, typical only
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Egress stream and air time, east edge
set core_edge [at_mean_arrival core_clk]
set tx_inputs [get_ports tx_tready]
set tx_outputs [get_ports {tx_tdata[*] tx_tvalid tx_tlast}]
set_input_delay {*}$core_edge -max 400 $tx_inputs
set_input_delay {*}$core_edge -min 0 $tx_inputs
set_output_delay {*}$core_edge -max 400 $tx_outputs
set_output_delay {*}$core_edge -min 0 $tx_outputs
set_input_delay {*}$core_edge -max 490 [get_ports {air_time[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {air_time[*]}]
