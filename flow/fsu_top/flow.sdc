set clk_period 943
set port_drivers 1
source constraints/fsu_top.common.sdc

# scan mode is held off, so the register port runs on reg_clk as in func. Freeing it would time the
# port's 10 ns logic at the clk period. The tap's scan mode flop stores the bit, and its QN pin
# carries the inverse
set_case_analysis 1 [get_pins {u_tap/scan_mode$*/QN}]

set sample_delay 380
set fill_delay 470
set feature_delay 380
set register_port_clock reg_clk
set crossing_bound $clk_period
source constraints/fsu_top.ports.sdc

# the flow works at the func period with scan_en and the collar select free, so that shift and memory
# test paths are repaired with the functional ones. Scan pins get hold repair here, and their setup
# is judged in shift at 10 ns
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# flat timing reads the slices' clock-to-output about 12 ps (5%) earlier at the fast corner than the
# slices' timing views do, so the flow repairs hold from the slices against an extra 5% early
# derate on their arcs
set_timing_derate -early -cell_delay 0.90 [get_cells u_slice*]
