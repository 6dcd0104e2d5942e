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

# LANES ON SETUP PATHS
# In run t32 trig_event of u_probe_7 reached the freeze register 13.3 ps late at SS, through five lane buffers of
# low threshold whose segments over the probes carry most of its path. Lane cells on a path under
# NTM_LANE_VT_SETUP ps of setup slack take their super-low-threshold twins the same way.
set setup_swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(NTM_LANE_VT_SETUP) -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    if {[catch {get_full_name [get_cells -of_objects [get_property $point pin]]} cell_name]} {
      continue
    }
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || ![string match lane_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
    if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
      replace_cell [get_cells [$inst getName]] $twin
      incr setup_swapped
    }
  }
}
utl::info FLW 997 "$setup_swapped lane cells on paths under $::env(NTM_LANE_VT_SETUP) ps of setup swapped to their super-low-threshold twins"

# STRONGER DRIVERS
# A lane still over the limit with its driver at super-low threshold gets the next stronger buffer (t32:
# lane_cfg_rdata[255]_5 at 322.8 ps behind a BUFx12f). The cell is legalized with every other cell locked,
# and its nets are routed again inside their lane guides.
lassign [select_lanes $limit] after worst_after
set stronger {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set resized {}
foreach {name net} $after {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master] || [dict get $stronger $master] eq $master} {
    continue
  }
  lappend resized $inst
}
if {[llength $resized]} {
  remove_fillers
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend existing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set touched [dict create]
  foreach inst $resized {
    replace_cell [get_cells [$inst getName]] [dict get $stronger [[$inst getMaster] getName]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement -max_displacement 20
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco_unroute $touched
  global_route -end_incremental -allow_congestion
  set ::lane_guide_only $touched
  source $::env(NTM_ROOT)/flow/ntm_top/lane_guides.tcl
  utl::info FLW 998 "[llength $resized] lane drivers made stronger, [dict size $touched] nets routed again"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  eco_route_and_write 5_route_lane_vt_drc.rpt
} else {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
