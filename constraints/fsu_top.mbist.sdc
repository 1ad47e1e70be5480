set clk_period 943
set port_drivers 1
source constraints/fsu_top.common.sdc

# memory test, with every scan flop taking D
set_case_analysis 0 [get_ports scan_en]

# scan mode is off, so the clock mux gives the register port reg_clk. The tap's scan mode flop
# stores the bit, and its QN pin carries the inverse
set_case_analysis 1 [get_pins {u_tap/scan_mode$*/QN}]

# the collar select is left free. The engine raises it with mbist_en at the start of a run and
# lowers it at the end, and on the next edge the collars' pin registers and their gates load
# through it, so its paths are single-cycle paths of this mode

set sample_delay 380
set fill_delay 470
set feature_delay 380
set register_port_clock reg_clk
set crossing_bound $clk_period
source constraints/fsu_top.ports.sdc

# with scan_en at 0 every scan flop takes D, so nothing passes from scan_in or to scan_out. The
# chains are timed in shift
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
