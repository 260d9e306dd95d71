# bsr_partition constraints, stuck-at capture

# Core clock, the only clock in test
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test mode
# Test mode high takes the port domain onto core_clk at the test mux and
# bypasses the reset synchronizers. Scan enable low captures through the
# functional inputs of the scan flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bsr_partition_common.sdc]

# Fronthaul port, north edge, on core_clk
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid rx_tlast}]
set_input_delay {*}$core_edge -max 1150 $rx_inputs
set_input_delay {*}$core_edge -min 0 $rx_inputs
set_output_delay {*}$core_edge -max 1150 [get_ports rx_tready]
set_output_delay {*}$core_edge -min 0 [get_ports rx_tready]

# Scan chains, south edge
set_input_delay {*}$core_edge -max 488.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 488.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets, driven by the tester in step with core_clk
set resets [get_ports {rst_core_n rst_port_n}]
set_input_delay {*}$core_edge -max 1150 $resets
set_input_delay {*}$core_edge -min 0 $resets
