# GLOBAL ROUTE
# The flow's own step ends with incremental routes after its repairs and power recovery, and those stop at
# any overflow that is left (GRT-0116 in run t7, with -allow_congestion on the main route). The top has no
# repair here, so its step is the route, the post hook and the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(NTM_ROOT)/flow/ntm_top/fastroute.tcl
if {$::env(NTM_TAP_PADS) > 0} {
  source $::env(NTM_ROOT)/flow/ntm_top/tap_pads.tcl
}

# SPINE SPACING
# The spine's and the branch's nets keep a free M6 and M7 track on each side. Beside the top region the
# branch's first nets had 1.5 to 1.9 times the east half's capacitance per um after routing (run t16).
create_ndr -name spine_spacing -spacing {M6 0.064 M7 0.064}
set spaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clock_spine_* $name] && ![string match clock_spine_delay* $name] &&
      ![string match clock_spine_probe_* $name] && $name ne "clock_spine_top"} {
    assign_ndr -ndr spine_spacing -net [[[$inst findITerm Y] getNet] getName]
    incr spaced
  }
}
utl::info FLW 966 "$spaced spine nets with double spacing on M6 and M7"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SETUP REPAIR
# Sizing and buffering on the global route's parasitics, followed by the flow's incremental route of the
# changed nets. The flow's own repair_design stalled on the top (run t7), so slew and capacitance are left
# to sign-off. The incremental route takes the congestion that the main route leaves.
if {$::env(NTM_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes $::env(NTM_GRT_REPAIR_PASSES) -verbose

  # Hold of the nearest probes' outputs at the top's input registers, which the tree's estimate put a few
  # ps over (run t13: -26.4 ps at FF at global route, u_probe_3 into g_drain_input[3]). The margin is set in
  # config.mk: this repair does not stop at -max_iterations (run t19).
  repair_timing -hold -hold_margin $::env(NTM_GRT_HOLD_MARGIN) -skip_buffer_removal -max_passes 1 -verbose

  global_route -start_incremental
  detailed_placement -max_displacement 60
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/global_route_hold.txt

source $::env(NTM_ROOT)/flow/ntm_top/spine_guides.tcl
if {$::env(NTM_LANE_GUIDES)} {
  source $::env(NTM_ROOT)/flow/ntm_top/lane_guides.tcl
}
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(NTM_ROOT)/flow/ntm_top/global_route_post.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
