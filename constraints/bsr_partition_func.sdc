# bsr_partition constraints, functional mode

# Core clock
source [file join [file dirname [info script]] core_clock.tcl]
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_clk_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Port clock
create_clock -name port_clk -period 2560 [get_ports port_clk]
set_clock_uncertainty -setup 76.8 [get_clocks port_clk]
set_clock_uncertainty -hold 10 [get_clocks port_clk]

# Functional mode
# Test mode low selects port_clk at the test mux, and scan enable low keeps
# the scan flops and clock gates on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bsr_partition_common.sdc]

# Fronthaul port, north edge
set port_edge [at_mean_arrival port_clk]
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid rx_tlast}]
set_input_delay {*}$port_edge -max 1150 $rx_inputs
set_input_delay {*}$port_edge -min 0 $rx_inputs
set_output_delay {*}$port_edge -max 1150 [get_ports rx_tready]
set_output_delay {*}$port_edge -min 0 [get_ports rx_tready]

# Scan chains, south edge
# Chain 0 runs through the port domain and chains 1 to 3 through the core
# domain, so each pin is timed against the clock of its chain.
set_input_delay {*}$port_edge -max 488.9 [get_ports {scan_in[0]}]
set_input_delay {*}$port_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$port_edge -max 488.9 [get_ports {scan_out[0]}]
set_output_delay {*}$port_edge -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_edge -max 488.9 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_edge -max 488.9 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# Raw resets
# Both resets are asynchronous at the pins. Bound them to one core period up
# to the clears of the reset synchronizers and of rx_tready, so that
# assertion reaches every clear within a cycle, and leave release to the
# synchronizers. Their paths to register data run only through the reset
# bypass that test_mode low shuts, and are timed in the test modes.
set resets [get_ports {rst_core_n rst_port_n}]
set_max_delay -ignore_clock_latency $core_clk_period -from $resets -to [all_registers -async_pins]
set_false_path -hold -from $resets

# The port side samples the raw core reset through a two-flop synchronizer in
# port_clk, so that rx_tready falls on a port edge. Bound that data path to
# one core period like the clears.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports rst_core_n] -to [get_clocks port_clk]

# Crossings between port_clk and core_clk
# Every crossing ends in a synchronizer or carries data that is held until
# a synchronized handshake reads it. Bound each path to one core period, the
# shorter of the two, so that the data settles before the handshake reaches
# the far side. Hold is meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks port_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
