source $::env(NTM_ROOT)/flow/ntm_top/strip.tcl

set plan [strip_plan]
set band [dict get $plan band]
set die_height [dict get $plan die_height]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 PITCH
# One VDD and VSS pair of M6 straps must lie in each band, where the M5 straps of the band rows
# end. The first pair is centred in the south band, and the pitch is the whole number of M6
# tracks near 5.4 um that brings a pair to the middle of the north band.
set m6_width 0.288
set m6_spacing 0.096
set pair [expr {2 * $m6_width + $m6_spacing}]
set m6_offset [expr {round(($band - $pair) / 2 / 0.004) * 0.004}]
set span [expr {$die_height - $band}]
set m6_pitch [expr {round($span / round($span / 5.4) / 0.064) * 0.064}]
set last_pair [expr {$m6_offset + floor(($die_height - $m6_offset - $pair) / $m6_pitch) * $m6_pitch}]
if {$last_pair < $die_height - $band || $last_pair + $pair > $die_height} {
  utl::error FLW 955 "No M6 pair lands in the north band (last pair at $last_pair um)"
}

# M5 OFFSET
# The channels between probes hold rows for the lane repeaters (lanes.tcl), so one pair of M5 straps must
# stand inside the rows of every channel. The probe pitch and the top region less a channel are whole
# multiples of the strap pitch (config.mk), so one offset serves all six channels.
set m5_pitch 5.4
set m5_pair [expr {2 * 0.12 + 0.072}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel_rows {}
foreach west [lrange [dict get $plan origins] 0 end-1] east [lrange [dict get $plan origins] 1 end] {
  set row_west [expr {$west + [dict get $plan probe_width] + $halo}]
  set row_east [expr {$east - $halo}]
  if {abs($east - $west - [dict get $plan pitch]) < 0.01} {
    lappend channel_rows [list $row_west $row_east]
  }
}
lassign [lindex $channel_rows 0] row_west row_east
set m5_offset [expr {round(fmod(($row_west + $row_east - $m5_pair) / 2, $m5_pitch) / 0.004) * 0.004}]
foreach span $channel_rows {
  lassign $span row_west row_east
  set strap [expr {$m5_offset + ceil(($row_west - $m5_offset) / $m5_pitch) * $m5_pitch}]
  if {$strap + $m5_pair > $row_east} {
    utl::error FLW 957 "No M5 strap pair fits the channel rows from $row_west to $row_east um (offset $m5_offset um)"
  }
}

# TOP GRID
# M1 and M2 rails and M5 straps where there are rows (bands, top region, channels), M6 straps over the
# whole strip, and M7 straps that are also the supply pins. pdngen leaves M5 out over the probes,
# which block M1 to M5.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts the M6 to M7 cuts 34 nm apart where the rules want 45, so they get their own pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# PROBES
# The top's M6 straps land on the probe's M5 supply pins. The halo keeps the top's straps out of the
# channels' edges only: with 0.27 um above and below as well, the bands' M5 straps began one row away
# from the probes, and the VSS rail at that row's edge reached its straps only through the top region
# and the channels, 50 um and more of M2 (run t13: VSS drop 5.60% at x 830 um in the north band).
define_pdn_grid -name probes -voltage_domains CORE -macro -cells ntm_probe -halo {0.27 0 0.27 0}
add_pdn_connect -grid probes -layers {M5 M6}
