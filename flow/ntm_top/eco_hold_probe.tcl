# HOLD FROM THE PROBES ON THE ROUTED TOP
# The top's timing reads a probe through its Liberty view, and flat timing of the strip reads the paths out of a
# probe worse: in run t35 flat timing at FF missed hold by 1.8 ps at u_regs/g_rdata_input[3].rdata[19], launched
# by probe 3's cfg_rdata[19] through the probe's output buffer and one lane buffer that is already RVT, where the
# top's own timing passed. The hold Vt step (eco_vt.tcl) has no slower flavour to give such a path. So each top
# register input whose worst hold path at FF starts in a probe and has less than NTM_ECO_HOLD_MARGIN_FROM_PROBE ps
# gets delay buffers of NTM_ECO_HOLD_PROBE_CELL just ahead of it, one at a time up to NTM_ECO_HOLD_PROBE_MAX, while
# its setup slack keeps NTM_ECO_HOLD_PROBE_SETUP ps. Only the nets of the new cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_hold_probe.odb 5_route.sdc
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl
set_propagated_clock [all_clocks]

# PARASITICS
eco_read_parasitics
report_eco "Routed"

set block [ord::get_db_block]
set margin_ps $::env(NTM_ECO_HOLD_MARGIN_FROM_PROBE)
set setup_ps $::env(NTM_ECO_HOLD_PROBE_SETUP)
set delay_cell $::env(NTM_ECO_HOLD_PROBE_CELL)
set max_buffers $::env(NTM_ECO_HOLD_PROBE_MAX)
if {[get_lib_cells -quiet */$delay_cell] eq ""} {
  utl::error FLW 1002 "No Liberty cell $delay_cell for the delay buffers"
}

# Worst slack at a pin over both corners, in the SDC's unit (ps)
proc pin_slack {pin side} {
  set value [get_property $pin [dict get {min slack_min max slack_max} $side]]
  if {![string is double -strict $value]} {
    utl::error FLW 1003 "No $side slack at [get_full_name $pin]: '$value'"
  }
  return $value
}

# ENDPOINTS
# Hold paths at FF under the margin whose launch is a probe pin, one path an endpoint (times in ps)
set endpoints [dict create]
set checked 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin_ps] {
  incr checked
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    continue
  }
  if {[get_property [get_cells -of_objects $start] ref_name] ne "ntm_probe"} {
    continue
  }
  if {[get_property $end is_port] || [get_property [get_cells -of_objects $end] ref_name] eq "ntm_probe"} {
    continue
  }
  dict set endpoints [get_full_name $end] [get_property $path slack]
}
utl::info FLW 1004 "$checked hold paths at FF under $margin_ps ps, [dict size $endpoints] of them from a probe into a\
  top register"
dict for {name slack} $endpoints {
  utl::info FLW 1005 [format "%s: hold %.1f ps, setup %.1f ps" $name $slack [pin_slack [get_pins $name] max]]
}
if {[info exists ::env(NTM_ECO_DRY)] && $::env(NTM_ECO_DRY)} {
  utl::info FLW 1006 "Dry run: no change"
  exit
}

# ECO SCOPE
lassign [eco_lock_existing] before existing
global_route -start_incremental

# DELAY BUFFERS
# Each buffer goes at its register's input pin and drives that pin alone.
set count 0
while {[$block findInst probe_hold_[expr {$count + 1}]] ne "NULL"} {
  incr count
}
set added 0
set short {}
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 1007 "No database pin $name"
  }
  set hold [pin_slack $pin min]
  for {set buffers 0} {$hold < $margin_ps && $buffers < $max_buffers} {incr buffers} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr count
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
      -buffer_name probe_hold_$count -net_name probe_hold_net_$count
    incr added
    set setup [pin_slack $pin max]
    set new_hold [pin_slack $pin min]
    if {$setup < $setup_ps} {
      utl::warn FLW 1008 [format "%s: buffer %d takes setup to %.1f ps, under %s ps; it stays, and no more go in" \
        $name [expr {$buffers + 1}] $setup $setup_ps]
      set hold $new_hold
      incr buffers
      break
    }
    set hold $new_hold
  }
  utl::info FLW 1009 [format "%s: %d buffers, hold %.1f to %.1f ps, setup %.1f ps" $name $buffers $slack $hold \
    [pin_slack $pin max]]
  if {$hold < $margin_ps} {
    lappend short $name
  }
}
report_eco "Delay buffers in, new nets without wire"

detailed_placement -max_displacement 10
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The nets of the new cells, and any net left without wires, are routed again.
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added_cells $inst
  }
}
set touched [eco_touched_nets $added_cells]
utl::info FLW 1010 "Hold ECO from the probes: $added delay buffers at [dict size $endpoints] register inputs,\
  [llength $short] still under $margin_ps ps, [dict size $touched] nets routed again"
foreach name $short {
  utl::warn FLW 1011 "$name stays under the margin of $margin_ps ps"
}
eco_unroute $touched
global_route -end_incremental -allow_congestion
eco_route_and_write 5_route_eco_hold_probe_drc.rpt
