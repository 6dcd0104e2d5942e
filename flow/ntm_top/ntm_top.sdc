# NOC_CLK
create_clock -name noc_clk -period 937.5 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# FABRIC_CLK
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan enable and test mode stay free here, so that the flow also repairs hold on the shift paths
source $::env(NTM_ROOT)/constraints/ntm_top_ports.tcl

# SCAN ENABLE AND TEST MODE
# Both modes of sign-off hold these by case analysis, so only the flow times them, from noc_clk,
# which shifts 35 of the 36 chains.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$noc_outside -max $noc_scan_budget $scan_controls
set_input_delay {*}$noc_outside -min 0 $scan_controls

# They settle over the ten periods of a shift cycle at 10 ns, as in the probe's own flow. The probe's
# view takes scan_en to every scan flop inside at one period (run t3: -511 ps at the eight probes'
# scan_en pins after the tree, which repair could not mend).
set_multicycle_path -setup 10 -from $scan_controls
set_multicycle_path -hold 9 -from $scan_controls

# Their paths to fabric_clk registers would be timed as crossings from noc_clk's arrival, about
# 800 ps after the tree, against the one-period bound meant for synchronizers. The fabric_clk
# chain shifts at 10 ns, so those paths get only slew repair here.
set_false_path -from $scan_controls -to [get_clocks fabric_clk]

# SCAN DATA
# Scan data moves only while shifting at 10 ns, so it gets the same ten periods. At one period the probes'
# scan outputs, 700 um from the top region, took the repair's effort after global routing (run t8).
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
