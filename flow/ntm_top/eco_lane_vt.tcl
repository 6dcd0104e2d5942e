# LANE DRIVER THRESHOLD ECO ON THE ROUTED TOP
# With every lane repeater at its lane's height (t30), the lane segments' slew is their wire's: the worst load
# read 320.0 ps at SS on t30's final route (lane_edge_west_149/A, against sign-off's limit of 320 ps), behind a
# BUFx12f of low threshold on 180 um of M6 and 24 um of M5. A stronger cell does little (t28: a BUFx24 took the
# worst such pin from 390.6 to 375.1 ps) and moves pins; the super-low-threshold twin of the same cell keeps its
# footprint and pins, so its wires stand, and took 5.2 ps off each of the three worst. Each lane net with a load
# over NTM_LANE_VT_SLEW ps, read on the extracted routed database at SS and FF, gets its driver swapped so.
# Nothing moves and no net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NTM_LANE_VT_SPEF)
}
set block [ord::get_db_block]
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl

set limit $::env(NTM_LANE_VT_SLEW)
lassign [select_lanes $limit] selected worst
utl::info FLW 937 [format "%d lane nets with a load over %s ps, worst %.2f ps" [dict size $selected] $limit $worst]

set swapped 0
foreach {name net} $selected {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL"} {
    utl::error FLW 938 "No super-low-threshold twin of $master for [$inst getName]"
  }
  if {[$twin_master getWidth] != [[$inst getMaster] getWidth] || [$twin_master getHeight] != [[$inst getMaster] getHeight]} {
    utl::error FLW 939 "$twin has another footprint than $master"
  }
  replace_cell [get_cells [$inst getName]] $twin
  incr swapped
}
lassign [select_lanes $limit] after worst_after
utl::info FLW 940 [format "%d lane drivers swapped to their super-low-threshold twins; worst lane load now %.2f ps" \
  $swapped $worst_after]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
