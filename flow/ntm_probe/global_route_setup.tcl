source $::env(NTM_ROOT)/flow/common/global_route_hold.tcl

# SETUP AFTER THE HOLD REPAIR
# The hold repair and its legalization can undo the setup repair before it. In run b3 (b0) they left
# u_tracker.result_latency[47] at -49.9 ps, where the setup repair had ended at +0.0 ps, and one more setup repair
# took the same database to 0.0 ps with 6 buffers and 40 resized cells. In run p25 (a0) the hold repair stopped at
# its bound after 1,093 buffers and took setup from -8.0 to -87.1 ps, on the histogram's statistics compare
# behind wires that legalization had stretched, and the routed probe ended at -53.0 ps after the Vt ECO.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# HOLD MARGIN
# The hold repair above stopped at its bound near 0 ps in b0 (b4: +0.8 ps, against +11.6 ps in a0's p21), which
# routing then takes away. A second repair at 10 ps of margin, with a bound of its own, leaves setup as it is.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent $::env(NTM_GRT_HOLD_BUFFER_PERCENT) -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  utl::warn FLW 976 "Hold repair at 10 ps stopped at its bound of $::env(NTM_GRT_HOLD_BUFFER_PERCENT)% of the cells in buffers"
}
# SLEW MARGIN FOR THE ROUTE
# The estimate at global route reads below the detailed route on long nets of many loads. In run p26 the net of 53
# loads behind place4156 (a BUFx5) read 236.8 ps in a global route of its 5_1_grt database and 346.3 ps on its
# detailed route, 1.46 times as much, against the limit of 320 ps; no ECO route of the routed probe converged. The
# last design repair here keeps NTM_GRT_SLEW_MARGIN percent of margin, so that such a net leaves global route at
# 208 ps or less (35%).
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(NTM_GRT_SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
