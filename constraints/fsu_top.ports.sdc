set core [at_mean_arrival clk]
set register_port [at_mean_arrival $register_port_clock]
set test_port [at_mean_arrival tap_tck]

# samples
set_input_delay {*}$core -max $sample_delay [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max $sample_delay [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# fill
set_input_delay {*}$core -max $fill_delay [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core -max $fill_delay [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# features
set_input_delay {*}$core -max $feature_delay [get_ports feat_ready]
set_input_delay {*}$core -min 0 [get_ports feat_ready]
set_output_delay {*}$core -max $feature_delay [get_ports {feat_valid feat_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {feat_valid feat_data[*]}]

# register port
set_input_delay {*}$register_port -max 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test access port
set_input_delay {*}$test_port -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test_port -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test_port -max 8000 [get_ports tap_tdo]
set_output_delay {*}$test_port -min 0 [get_ports tap_tdo]

# scan
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# the three resets are asynchronous at the pins. rst_n and reg_rst_n only reach the clears of their
# own two-stage reset synchronizers and tap_trst_n resets the tap, so each is bounded to one core
# clock period and has no hold check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n reg_rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n tap_trst_n}]

# requests, acknowledges and result snapshots between the three asynchronous clocks pass two-stage
# synchronizers, and the data that goes with them is held until the handshake completes. Every such
# path is bounded to one core clock period and has no hold check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
