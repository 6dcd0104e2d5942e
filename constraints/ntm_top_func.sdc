# NOC_CLK
create_clock -name noc_clk -period 937.5 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# FABRIC_CLK
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# Mission mode: scan shift and test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ntm_top_ports.tcl

# SCAN PORTS
# Scan data moves only in the shift mode and is timed there at its own clock. With scan_en at 0 nothing samples
# scan_in and scan_out must not be sampled (specification, Levels, clocks and modes), so only their hold is kept.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
