# LANE AND SCAN INPUT ECO ON THE ROUTED TOP
# Sign-off of run t27 found 93 pins over the 320 ps slew limit at SS: 92 lane repeater inputs (up to 552 ps)
# and one stage register at a lane's end (320.7 ps). Each of those lanes is driven by a BUFx12f and had left
# its lane for M2 or M4 in a band: lane_drain_data[648]_5 ran 189 um on M2, where its neighbour
# lane_drain_data[649]_5 ran 176 um on M6 and met the limit. So every net driven by a lane cell that has a
# load over NTM_LANE_ECO_SLEW ps, read on the extracted routed database at SS and FF, loses its wires and is
# routed again inside guides on M6 along its lane (lane_guides.tcl).
# Flat timing of t27 met hold at every tap register after the tap pads, but missed it by 2.3 ps at FF on the
# first register of a probe's scan chain behind scan_in[12] (u_probe_3/u_counter.totals[344], SI), for the
# reason the tap inputs did: the top's own timing counts the port's budget from its registers' arrival and the
# flat script from the strip's. Each probe scan input gets NTM_ECO_SCAN_IN_PADS buffers of NTM_TAP_PAD_CELL in
# front of its pin (15 to 17 ps each at FF), placed beside the pin's driver; no other cell moves.
# The step runs in two rounds, each on its own extraction: round 1 on the clock ECO's database, round 2 on round
# 1's. In round 2 the lane nets still over NTM_LANE_NDR_SLEW ps are on M6 already, and their slew is the wire's own
# (t28: heads of 236 to 262 um, channel segments of 197 to 213 um, up to 391 ps at sign-off behind a BUFx12f), so
# they are routed again with twice the spacing on M6 and M7, which takes coupling capacitance off them.
set round $::env(NTM_LANES_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [dict get {1 5_route_clock_eco.odb 2 5_route_lanes_1.odb} $round] 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NTM_LANES_SPEF)
}
set block [ord::get_db_block]
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl

set limit [expr {$round == 1 ? $::env(NTM_LANE_ECO_SLEW) : $::env(NTM_LANE_NDR_SLEW)}]
lassign [select_lanes $limit] selected worst
utl::info FLW 932 [format "Round %d: %d lane nets with a load over %s ps, worst %.1f ps" $round [dict size $selected] \
  $limit $worst]

remove_fillers
global_route -start_incremental

# SCAN INPUT PADS
# NTM_ECO_SCAN_IN_PADS gives the pads of each round
set scan_pads [lindex $::env(NTM_ECO_SCAN_IN_PADS) [expr {$round - 1}]]
set pad_prefix [expr {$round == 1 ? "scan_in_pad" : "scan_in_pad_$round"}]
if {$scan_pads ne "" && $scan_pads > 0} {
  set pad_cell $::env(NTM_TAP_PAD_CELL)
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend existing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set scan_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ntm_probe"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend scan_pins $iterm
      }
    }
  }
  set pad_nets [dict create]
  set padded 0
  foreach iterm $scan_pins {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 934 "[$iterm getName] has no driving cell"
    }
    dict set pad_nets [$net getName] $net
    set location [lmap value [[$driver getInst] getLocation] { $block dbuToMicrons $value }]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    for {set index 0} {$index < $scan_pads} {incr index} {
      incr padded
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name ${pad_prefix}_$padded -net_name ${pad_prefix}_$padded
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[regexp "^${pad_prefix}_\\d+\$" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set pad_nets [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 935 "[llength $scan_pins] probe scan inputs, $padded pads of $pad_cell, [dict size $pad_nets] nets routed again"
  eco_unroute $pad_nets
}

# LANES
if {$round == 2} {
  create_ndr -name lane_spacing -spacing {M6 0.064 M7 0.064}
  foreach {name net} $selected {
    assign_ndr -ndr lane_spacing -net $name
  }
  utl::info FLW 936 "[dict size $selected] lane nets with twice the spacing on M6 and M7"
}
eco_unroute $selected
global_route -end_incremental -allow_congestion
set ::lane_guide_only $selected
source $::env(NTM_ROOT)/flow/ntm_top/lane_guides.tcl

eco_route_and_write 5_route_lanes_${round}_drc.rpt
