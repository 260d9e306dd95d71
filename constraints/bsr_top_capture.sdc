# bsr_top constraints, stuck-at capture

# Core clock, the only clock in test
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test mode
# Test mode high takes every other domain onto core_clk at the test muxes
# and bypasses the reset synchronizers. Scan enable low captures through
# the functional inputs of the scan flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The port clocks reach only the test muxes inside the partitions, which
# shut them out while test_mode is high. Hold them low, because the
# partitions' timing views come from the functional mode and would take
# the port pins for registers with no clock.
set_case_analysis 0 [get_ports {port_clk0 port_clk1 port_clk2 port_clk3}]

source [file join [file dirname [info script]] bsr_top_common.sdc]

# Fronthaul ports, north edge, on core_clk
set rx_inputs [get_ports {rx*_tdata[*] rx*_tvalid rx*_tlast}]
set_input_delay {*}$core_edge -max 1150 $rx_inputs
set_input_delay {*}$core_edge -min 0 $rx_inputs
set_output_delay {*}$core_edge -max 1150 [get_ports rx*_tready]
set_output_delay {*}$core_edge -min 0 [get_ports rx*_tready]

# Register port, west edge, on core_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$core_edge -max 2000 $reg_inputs
set_input_delay {*}$core_edge -min 0 $reg_inputs
set_output_delay {*}$core_edge -max 2000 $reg_outputs
set_output_delay {*}$core_edge -min 0 $reg_outputs

# Scan chains, south edge
set_input_delay {*}$core_edge -max 355.6 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 355.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets, driven by the tester in step with core_clk
set resets [get_ports {rst_core_n rst_cfg_n rst_port*_n}]
set_input_delay {*}$core_edge -max 1150 $resets
set_input_delay {*}$core_edge -min 0 $resets
