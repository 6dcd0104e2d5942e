# SETUP ECO ON THE ROUTED PROBE
# Paths left under the margin by the Vt ECO, whose cells are already SLVT, are repaired by sizing and buffering on
# extracted parasitics. In run p25 the histogram's statistics compare of window 0 reached its maximum registers
# through two nets that legalization had stretched (38 and 57 ps of wire), with the launching register 76 ps later
# on its tree than the capturing one. Existing cells are locked, so only new and resized cells move, and only
# their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_setup.odb 5_route.sdc
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl
set_propagated_clock [all_clocks]

# PARASITICS
eco_read_parasitics
report_eco "Routed"

# SLEW
# repair_design sees no wire on the routed database. In run p26 one net of 54 loads behind a BUFx5 read 347 ps at
# sign-off (s38), against the limit of 320 ps. A net with a load over NTM_ECO_SLEW ps here gets a stronger driver,
# of super-low threshold, one size at a time. The step is off when NTM_ECO_SLEW is 0: on p26 its route of the six
# nets it touched stood at 361, 184 and 545 violations after three passes (run record t32).
set block [ord::get_db_block]
set stronger {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4f BUFx5 BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12f BUFx12f BUFx16f}
set slow_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  if {$::env(NTM_ECO_SLEW) > 0 && $worst > $::env(NTM_ECO_SLEW)} {
    set inst [[$net getFirstOutput] getInst]
    lappend slow_drivers $inst
    utl::info FLW 922 [format "Net %s: worst load slew %.1f ps behind %s" [$net getName] $worst [[$inst getMaster] getName]]
  }
}
if {![llength $slow_drivers] && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::env(NTM_ECO_SETUP_MARGIN)} {
  utl::info FLW 919 "Setup ECO: setup clears the margin of $::env(NTM_ECO_SETUP_MARGIN) ps and no load is over\
    $::env(NTM_ECO_SLEW) ps, the routed database stands"
  exit
}

# ECO SCOPE
lassign [eco_lock_existing] before existing
global_route -start_incremental

# A driver may go up to six sizes. In run p28 net4447 runs from a BUFx2 around the register files, and its loads
# read 386.8 ps behind the BUFx2, 305.8 ps behind a BUFx5 and 332.6 ps after that BUFx5's nets were routed again.
foreach inst $slow_drivers {
  for {set step 0} {$step < 6} {incr step} {
    set cell [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    if {![dict exists $stronger $cell]} {
      break
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[dict get $stronger $cell]_ASAP7_75t_SL] 0]
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_slew $iterm])}]
      }
    }
    if {$worst <= $::env(NTM_ECO_SLEW)} {
      break
    }
  }
  utl::info FLW 922 [format "%s now %s, worst load slew %.1f ps" [$inst getName] [[$inst getMaster] getName] $worst]
}
report_eco "Slew repaired"

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(NTM_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
report_eco "Setup repaired"
# Hold is repaired only where it misses: in run p26 a margin of 10 ps took 41 buffers into the routed probe, whose
# detailed route stood at 484 violations after its fifth pass, where hold read +5.1 ps before them.
repair_timing -hold -hold_margin $::env(NTM_ECO_HOLD_MARGIN) -skip_buffer_removal -max_buffer_percent 1 -verbose
report_eco "Hold repaired"

# PLACEMENT
# A change of threshold voltage alone keeps the cell's footprint and pins, so its cell stays and its wires stand
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set resized {}
foreach inst $existing {
  set master [[$inst getMaster] getName]
  set old [dict get $before [$inst getName]]
  if {$master ne $old && [footprint $master] ne [footprint $old]} {
    $inst setPlacementStatus PLACED
    lappend resized $inst
  }
}
detailed_placement -max_displacement 30
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# A threshold swap needs no new wire, but the incremental global route takes the wires off every net the repair
# touched: written without a route, p26 left 7 nets open at sign-off (s38). They are routed again.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set new [expr {![dict exists $before [$inst getName]]}]
  incr added $new
  set changed [expr {$new || $inst in $resized}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ($changed || [$net getWire] eq "NULL")} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 919 "Setup ECO: $added cells added, [llength $resized] resized, [dict size $touched] nets routed again"
eco_unroute $touched
global_route -end_incremental -allow_congestion
eco_route_and_write 5_route_eco_setup_drc.rpt
