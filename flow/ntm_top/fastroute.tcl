# LAYERS
# Non-leaf clock nets (the spine and the trunks of the top's own trees) stay on M4 to M7. Leaf nets
# route with the signals. The spine's own guides are set after routing (spine_guides.tcl), since neither
# M6 and M7 (run t8) nor M4 to M7 (run t10) kept it in the north band, and with M4 and M5 alone the band's
# M4 overflowed (1,677, on t10's tree).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# TRANSITION LAYERS
# The global router halves the capacity of a layer whose default via is wider than 0.8 of the
# layer's pitch wherever the layer below it is obstructed, to leave the detailed router room for
# fat vias. On this kit that layer is M6 (VIA67 lands 54 nm wide against a 64 nm pitch), and the
# probes' abstract obstructs M5 over their whole area, where no via can land at all: the halving
# left about 600 of the 1,210 free M6 tracks over the probes for about 800 crossing nets (run t2,
# overflow that did not fall). The router takes its default vias from the OR_DEFAULT property when
# any via has one, so every default via but VIA67 gets it during global routing, and
# global_route_post.tcl takes the property off before the database is written. The detailed router
# picks its own vias and never reads it.
set ntm_tech [ord::get_db_tech]
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA78 VIA89} {
  set via [$ntm_tech findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 963 "No via $name in the technology"
  }
  if {[odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
    odb::dbStringProperty_create $via OR_DEFAULT 1
  }
}

# CAPACITY
# M2 to M5 exist only in the bands and the top region. About 800 nets cross each side of the top
# region on M6, 62% of the tracks that the straps leave, so M6 keeps its whole capacity. M7 is the only
# vertical layer over the probes. On t6's tree, ten iterations left 588 overflow with M2 to M5 at 0.1
# and M7 at 0, against about 5,000 with 0.25 and 0.15.
set_global_routing_layer_adjustment M2-M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

# SOUTH BAND
# The south band over the probes holds only the tap ports' buffers, each under its probe pin. In run t22 lanes of
# the segments next to the top region left M6 for M2 and M4 along the south band over u_probe_3 (about 20 mm of
# guides at x 620 to 660 um), which gave them up to 1 ns of slew in run t21. The horizontal layers there keep a
# tenth of their capacity, so that the router finds no cheap detour below the probes.
source $::env(NTM_ROOT)/flow/ntm_top/strip.tcl
set ntm_plan [strip_plan]
foreach origin [dict get $ntm_plan origins] {
  set box [list $origin 0 [expr {$origin + [dict get $ntm_plan probe_width]}] [dict get $ntm_plan band]]
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 0.9
  }
}

# NORTH BAND
# The broadcast lanes run to the stage registers at the north band's height, and in run t25 the router took them
# along the band on M2 (lane_timestamp[35]_6 and _7, 115 um each, 157 to 246 ps a segment against about 60 on M6),
# which left setup at -137.0 ps at SS on u_stage_7.ts_count[35] after routing. With M2 and M4 over the probes at
# a fifth of their capacity in this band, a global route of t25's tree kept those segments at 83 to 97 ps, the
# worst setup went from -63.9 to +2.1 ps and no overflow was left. At half of the capacity the router's
# capacities came out wrong (143 million on M2).
set ntm_north [expr {[dict get $ntm_plan band] + [dict get $ntm_plan probe_height]}]
foreach origin [dict get $ntm_plan origins] {
  set box [list $origin $ntm_north [expr {$origin + [dict get $ntm_plan probe_width]}] [dict get $ntm_plan die_height]]
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 0.8
  }
}
