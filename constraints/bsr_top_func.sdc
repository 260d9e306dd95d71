# bsr_top constraints, functional mode

# Core clock
source [file join [file dirname [info script]] core_clock.tcl]
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_clk_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Port clocks, one for each partition
foreach index {0 1 2 3} {
  create_clock -name port_clk$index -period 2560 [get_ports port_clk$index]
  set_clock_uncertainty -setup 76.8 [get_clocks port_clk$index]
  set_clock_uncertainty -hold 10 [get_clocks port_clk$index]
}

# Register port clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Functional mode
# Test mode low selects the functional clock at every test mux, and scan
# enable low keeps the scan flops and clock gates on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bsr_top_common.sdc]

# Fronthaul ports, north edge
foreach index {0 1 2 3} {
  set port_edge [at_mean_arrival port_clk$index]
  set rx_inputs [get_ports "rx${index}_tdata\[*\] rx${index}_tvalid rx${index}_tlast"]
  set_input_delay {*}$port_edge -max 1150 $rx_inputs
  set_input_delay {*}$port_edge -min 0 $rx_inputs
  set_output_delay {*}$port_edge -max 1150 [get_ports rx${index}_tready]
  set_output_delay {*}$port_edge -min 0 [get_ports rx${index}_tready]
}

# Register port, west edge
set cfg_edge [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$cfg_edge -max 2000 $reg_inputs
set_input_delay {*}$cfg_edge -min 0 $reg_inputs
set_output_delay {*}$cfg_edge -max 2000 $reg_outputs
set_output_delay {*}$cfg_edge -min 0 $reg_outputs

# Scan chains, south edge
# Chain 4N runs through the port domain of partition N, chain 16 through the
# register port domain and the others through the core domain, so each pin
# is timed against the clock of its chain.
foreach index {0 1 2 3} {
  set port_edge [at_mean_arrival port_clk$index]
  set chain [expr {4 * $index}]
  set_input_delay {*}$port_edge -max 355.6 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$port_edge -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$port_edge -max 355.6 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$port_edge -min 0 [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$cfg_edge -max 355.6 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_edge -max 355.6 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[16]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]
  scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[13] scan_in[14] scan_in[15]
  scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
  scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[13] scan_out[14] scan_out[15]
  scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_edge -max 355.6 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 355.6 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Raw resets
# Every reset is asynchronous at its pin. Bound each to one core period up to
# the clears of the top's reset synchronizers and to the reset pins of the
# partitions, so that assertion arrives within a cycle, and leave release to
# the synchronizers. Their paths to register data run only through the reset
# bypass that test_mode low shuts, and are timed in the test modes.
set resets [get_ports {rst_core_n rst_cfg_n rst_port*_n}]
set_max_delay -ignore_clock_latency $core_clk_period -from $resets -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency $core_clk_period -from $resets -to [get_pins {u_part*/rst_core_n u_part*/rst_port_n}]

# The register port also samples the raw core reset through a two-flop
# synchronizer in cfg_clk, so that it never acknowledges into a core in reset.
# Bound that data path to one core period like the clears.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports rst_core_n] -to [get_clocks cfg_clk]
set_false_path -hold -from $resets

# Crossings between cfg_clk and core_clk
# The register port crosses by a request and acknowledge handshake with held
# data. Bound each path to one core period, the shorter of the two, so that
# the held data settles before the synchronized request arrives. Hold is
# meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
