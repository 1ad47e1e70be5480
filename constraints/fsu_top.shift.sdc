set clk_period 10000
set port_drivers 1
source constraints/fsu_top.common.sdc

# scan shift, with the tester pulsing clk alone
set_case_analysis 1 [get_ports scan_en]

# scan mode is set, so the clock mux gives the register port's flops clk. The tap's scan mode flop
# stores the bit, and its QN pin carries the inverse
set_case_analysis 0 [get_pins {u_tap/scan_mode$*/QN}]

# every functional pin takes the scan pins' budget in shift, and the register port's pins count
# from clk, which clocks its flops here
# the register port's tree hangs behind the clock mux, so its flops take clk through the mux's output.
# It is named as a clock of its own, so that the synchronizer crossings between the two trees keep the
# bound and scheme that they have in func
create_generated_clock -name reg_domain_clk -source [get_ports clk] -divide_by 1 -combinational \
  [get_pins u_clock_mux/u_cell/Y]
set_clock_uncertainty -setup 28 [get_clocks reg_domain_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_domain_clk]

set sample_delay 4000
set fill_delay 4000
set feature_delay 4000
set register_port_clock reg_domain_clk
set crossing_bound $clk_period
source constraints/fsu_top.ports.sdc

# the synchronizer crossings between the register port's flops and the core's are bounded to one core
# clock period, as in func
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_domain_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_domain_clk]

# Both trees come from clk here, so the hold checks on those crossings stand as on any path inside
# one clock, and they cover the capture cycle as well as shift. The functional constraints, which
# the flow and the ECO rounds' functional sessions read, time them as false, so each top ECO round
# repairs them in a shift session of its own after its edits (flow/scripts/top_eco_shift.tcl),
# with these constraints loaded
