# bsr_partition constraints shared by every mode

# Outside drivers and loads
# The drivers stay out of the session that writes the block's timing views,
# because the view would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views, typical only
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Core interface, south edge
set core_edge [at_mean_arrival core_clk]
set south_inputs [get_ports {rb_start bank_drop cb_we cb_addr[*] cb_wdata[*]}]
set south_outputs [get_ports {bank_ready bank_tag[*] port_up psum_* err_*}]
set_input_delay {*}$core_edge -max 488.9 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 488.9 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs
