# CLOCK BALANCE AND REPAIR ON THE ROUTED TOP
# The tree step balances the spine and the top's registers on estimated wires. After routing, the spine's
# halves and the branch to the top's registers differed by up to 86 ps at SS (run t16), more than the
# probe's own 80 ps of register spread leaves of the 100 ps skew target. So the routed arrivals are read from
# extracted parasitics at SS and FF, delay buffers go in front of the early probes' clock pins and, if the
# top's registers are early, in front of the top's class roots, and slew, setup and hold are repaired. Only
# the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(NTM_ROOT)/flow/ntm_top/clock_arrival.tcl
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted in a session of its own (flow/common/extract.tcl), since a database written after extraction
# loses wire segments, and read for each corner, since one read serves only the first.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NTM_ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set pad_cell BUFx4f_ASAP7_75t_SL
set scenes {slow fast}
set insertion [dict create slow [probe_insertion_bounds slow] fast [probe_insertion_bounds fast]]

set probes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ntm_probe"} {
    lappend probes [$inst getName]
  }
}
set probes [lsort $probes]
set top_pins {}
foreach pin [all_registers -clock noc_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "ntm_probe"} {
    lappend top_pins $pin
  }
}
set class_roots {clock_spine_top clock_early_root clock_late_root}
foreach inst [$block getInsts] {
  if {[string match clock_stage_root_* [$inst getName]]} {
    lappend class_roots [$inst getName]
  }
}

proc probe_arrival {probe scene} {
  return [scene_arrival [get_pins $probe/noc_clk] $scene]
}

# Earliest and latest register arrival of the probes and of the top in one scene
proc strip_window {scene} {
  global probes top_pins insertion
  lassign [dict get $insertion $scene] early late
  set pins [lmap probe $probes { probe_arrival $probe $scene }]
  set top [lmap pin $top_pins { scene_arrival $pin $scene }]
  return [list [expr {[tcl::mathfunc::min {*}$pins] + $early}] [expr {[tcl::mathfunc::max {*}$pins] + $late}] \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
}

proc report_window {label} {
  global scenes
  foreach scene $scenes {
    lassign [strip_window $scene] probe_low probe_high top_low top_high
    set width [expr {max($probe_high, $top_high) - min($probe_low, $top_low)}]
    utl::info FLW 970 [format "%s, %s: probe registers %.1f to %.1f ps, top registers %.1f to %.1f ps, spread %.1f ps" \
      $label $scene $probe_low $probe_high $top_low $top_high $width]
  }
}

# Puts count delay buffers in front of a pin, at the location of the cell that drives it. Their names take
# NTM_ECO_PAD_PREFIX, since b0's top runs this ECO again on a0's balanced database, which has a0's pads.
set ::pads 0
proc pad_pin {pin_name count} {
  set block [ord::get_db_block]
  set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
  set location [lmap value [[$driver getInst] getLocation] { $block dbuToMicrons $value }]
  for {set index 0} {$index < $count} {incr index} {
    incr ::pads
    insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name $::env(NTM_ECO_PAD_PREFIX)_$::pads -net_name $::env(NTM_ECO_PAD_PREFIX)_$::pads
  }
}

report_window "Routed"

# ECO SCOPE
# Existing cells are locked, so only new and resized cells are legalized.
remove_fillers
set before [dict create]
set existing {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}
foreach inst $existing {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# PAD STEP
# One delay buffer in front of the earliest probe gives the step at each corner.
set arrival [dict create]
foreach scene $scenes {
  foreach probe $probes {
    dict set arrival $scene $probe [probe_arrival $probe $scene]
  }
}
set reference [lindex [lsort -real -decreasing -stride 2 -index 1 [dict get $arrival slow]] 0]
set earliest [lindex [lsort -real -stride 2 -index 1 [dict get $arrival slow]] 0]
pad_pin $earliest/noc_clk 1
set step [dict create]
foreach scene $scenes {
  dict set step $scene [expr {[probe_arrival $earliest $scene] - [dict get $arrival $scene $earliest]}]
}
utl::info FLW 971 [format "One %s in front of %s: %.1f ps at SS, %.1f ps at FF" $pad_cell $earliest \
  [dict get $step slow] [dict get $step fast]]
if {[dict get $step slow] < 2.0 || [dict get $step fast] < 1.0} {
  utl::error FLW 972 "A delay buffer moves the clock by less than the model assumes"
}

# PROBES LEVEL
# Each probe takes the number of buffers that brings it nearest the latest probe at both corners.
proc best_count {gaps} {
  global scenes step
  set best 0
  set best_cost ""
  for {set count 0} {$count <= 24} {incr count} {
    set cost 0.0
    foreach scene $scenes gap $gaps {
      set cost [expr {max($cost, abs($gap - $count * [dict get $step $scene]))}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $count
      set best_cost $cost
    }
  }
  return $best
}

set counts [dict create]
foreach probe $probes {
  set gaps [lmap scene $scenes { expr {[dict get $arrival $scene $reference] - [dict get $arrival $scene $probe]} }]
  set count [best_count $gaps]
  if {$probe eq $earliest} {
    incr count -1
  }
  dict set counts $probe $count
}

# STRIP LEVEL
# With the probes level, the probes are shifted against the top's registers by whole buffers, in front of every
# probe or in front of each class root. The port budgets count from the mean register arrival: at the top that
# of the top's own registers (the probes are views), in flat timing that of the whole strip, nearly all of whose
# registers are the probes'. Run t26 left the probes' mean 25 ps before the top's at FF (spread 80.0 ps), so the
# tap inputs met hold at the top and missed it by 25.4 ps in flat timing. The shift brings the probes' mean
# register arrival nearest the top's at the worse corner, among the shifts whose spread stays within
# NTM_ECO_SPREAD ps at both corners, else the smallest spread.
foreach probe $probes {
  if {[dict get $counts $probe] > 0} {
    pad_pin $probe/noc_clk [dict get $counts $probe]
  } elseif {[dict get $counts $probe] < 0} {
    utl::warn FLW 973 "$probe holds one delay buffer more than its best count"
  }
}
# Mean register arrival of the probes (clock pin plus the view's mean insertion) and of the top in one scene
proc strip_means {scene} {
  global probes top_pins
  set probe_sum 0.0
  foreach probe $probes {
    set probe_sum [expr {$probe_sum + [probe_arrival $probe $scene] + [probe_insertion $scene]}]
  }
  set top_sum 0.0
  foreach pin $top_pins {
    set top_sum [expr {$top_sum + [scene_arrival $pin $scene]}]
  }
  return [list [expr {$probe_sum / [llength $probes]}] [expr {$top_sum / [llength $top_pins]}]]
}
proc report_means {label} {
  global scenes
  foreach scene $scenes {
    lassign [strip_means $scene] probe_mean top_mean
    utl::info FLW 976 [format "%s, %s: mean register arrival of the probes %.1f ps, of the top %.1f ps, probes %+.1f ps" \
      $label $scene $probe_mean $top_mean [expr {$probe_mean - $top_mean}]]
  }
}
# Spread and mean offset at the worse corner after a shift of the probes by a number of buffers (negative:
# buffers in front of the class roots), from this session's step
proc shift_figures {windows means shift} {
  global scenes step
  set width 0.0
  set offset 0.0
  foreach scene $scenes {
    lassign [dict get $windows $scene] probe_low probe_high top_low top_high
    lassign [dict get $means $scene] probe_mean top_mean
    set move [expr {$shift * [dict get $step $scene]}]
    set width [expr {max($width, max($probe_high + $move, $top_high) - min($probe_low + $move, $top_low))}]
    set offset [expr {max($offset, abs($probe_mean + $move - $top_mean))}]
  }
  return [list $width $offset]
}
proc best_shift {} {
  global scenes
  set windows [dict create]
  set means [dict create]
  foreach scene $scenes {
    dict set windows $scene [strip_window $scene]
    dict set means $scene [strip_means $scene]
  }
  set best ""
  for {set shift -12} {$shift <= 12} {incr shift} {
    lassign [shift_figures $windows $means $shift] width offset
    set within [expr {$width <= $::env(NTM_ECO_SPREAD)}]
    set key [expr {$within ? [list 0 $offset $width] : [list 1 $width $offset]}]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && ([lindex $key 1] < [lindex $best 1] - 0.5 ||
          (abs([lindex $key 1] - [lindex $best 1]) <= 0.5 && [lindex $key 2] < [lindex $best 2])))} {
      set best [concat $key $shift]
    }
  }
  return $best
}
proc apply_shift {shift} {
  global probes class_roots block
  if {$shift > 0} {
    foreach probe $probes {
      pad_pin $probe/noc_clk $shift
    }
  } elseif {$shift < 0} {
    foreach root $class_roots {
      if {[$block findInst $root] ne "NULL"} {
        pad_pin $root/A [expr {-$shift}]
      }
    }
  }
}
report_means "Level"
# A chain of delay buffers moves the clock by less than the first buffer of one did in run t26 (a shift of 4
# was predicted at 85.0 ps of spread and gave 88.4), so the shift is taken again on the arrivals it gave,
# until none is better.
# A round that would turn the shift back (buffers in front of the probes after some in front of the class roots,
# or the other way) adds delay on both sides, so it stands only with NTM_ECO_TURN_BACK. b0's top sets it: on a0's
# balanced database with b0's views (t28), the pad step's buffer put one more on every probe, three in front of
# each class root then left the probes' mean 9.2 ps before the top's at SS and 8.9 ps at FF, and flat timing
# missed hold by 2.1 ps at FF at a top scan input, where round 2 would have turned the shift back by one.
set total_shift 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [best_shift] outside figure_1 figure_2 shift
  if {$shift == 0} {
    break
  }
  if {$total_shift != 0 && ($shift > 0) != ($total_shift > 0) && !$::env(NTM_ECO_TURN_BACK)} {
    utl::info FLW 977 "Round $round would turn the shift back by $shift buffers, so it stands at $total_shift"
    break
  }
  apply_shift $shift
  incr total_shift $shift
  utl::info FLW 978 "Round $round: $shift delay buffers in front of each [expr {$shift > 0 ? {probe} : {class root}}]"
}
utl::info FLW 974 [format "%d delay buffers in front of the probes and the class roots, shift %d" $::pads $total_shift]
report_means "Balanced"
report_window "Balanced"

# LANES STAY AS ROUTED
# The lanes' nets and repeaters are left alone by every repair of this ECO, and none of their wires is removed.
# Routed again by the incremental global route, 350 more lane segments than before left M6 for the bands in run
# t21 (M6 on the lane nets fell from 529 to 473 mm), after the ECO had upsized 952 of their repeaters,
# and sign-off then read up to 1.0 ns of slew at their inputs. The lanes are sized when they are made.
set_dont_use $::env(DONT_USE_CELLS)
set lane_nets [get_nets -quiet lane_*]
set lane_cells [get_cells -quiet lane_*]
if {[llength $lane_nets]} {
  set_dont_touch $lane_nets
}
if {[llength $lane_cells]} {
  set_dont_touch $lane_cells
}

# SLEW AND CAPACITANCE
# Pins over their limits as this session's timing reads them, before and after the repair
proc report_electrical {when} {
  utl::info FLW 905 "$when: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}
report_electrical "Before repair"
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_electrical "After repair"

# SCAN ENABLE SPLIT
# repair_design estimates its own wires and has none on the routed database, so it reads the wire load model,
# which takes no wire: in run t25 it found 30 nets where this session's extracted timing counted 667 pins over
# the slew limit, and 244 of those were the stage registers' scan enable pins, up to 486 ps, on nets of 27 to 48
# loads over 65 to 115 um of the band behind one BUFx16f. In run t31 a scan enable net of 57 loads in the top
# region (u_arbiter) reached 320.4 ps at sign-off behind a BUFx24. Each stage register net, and each other net
# whose scan enable pins read over NTM_ECO_SE_SLEW here, has its scan enable loads put in groups of at most
# NTM_ECO_SE_GROUP, in x order, behind a buffer of their own at the group's centre.
set se_cell BUFx4f_ASAP7_75t_R
set se_group $::env(NTM_ECO_SE_GROUP)
set se_slew $::env(NTM_ECO_SE_SLEW)
set se_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[string match lane_* [$net getName]]} {
    continue
  }
  dict lappend se_nets [$net getName] $iterm
}
set se_split 0
set se_slow 0
set se_buffers 0
foreach {name iterms} $se_nets {
  if {[llength $iterms] <= $se_group} {
    continue
  }
  set stage [string match u_stage_* [[[lindex $iterms 0] getInst] getName]]
  if {!$stage} {
    set worst 0.0
    foreach iterm $iterms {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst <= $se_slew} {
      continue
    }
    incr se_slow
    utl::info FLW 917 [format "Scan enable net %s: %d loads, worst pin slew %.1f ps" $name [llength $iterms] $worst]
  }
  incr se_split
  set placed [lsort -real -index 0 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $x $y [$iterm getInst]
  }]]
  for {set first 0} {$first < [llength $placed]} {incr first $se_group} {
    set group [lrange $placed $first [expr {$first + $se_group - 1}]]
    set xs [lmap entry $group { lindex $entry 0 }]
    set ys [lmap entry $group { lindex $entry 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set pins [lmap entry $group { get_pins "[[lindex $entry 2] getName]/SE" }]

    # b0's top runs this ECO again on a0's, whose split buffers keep their names
    incr se_buffers
    while {[$block findInst scan_enable_split_$se_buffers] ne "NULL"} {
      incr se_buffers
    }
    insert_buffer -buffer_cell $se_cell -load_pins $pins -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
      -buffer_name scan_enable_split_$se_buffers -net_name scan_enable_split_$se_buffers
  }
}
utl::info FLW 906 "$se_split scan enable nets split ($se_slow of them outside the stage registers, over\
  $::env(NTM_ECO_SE_SLEW) ps), up to buffer $se_buffers, groups of at most $se_group loads"
report_electrical "After the scan enable split"

# SETUP AND HOLD
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes $::env(NTM_GRT_REPAIR_PASSES) -verbose
# In run t26 the hold repair stopped after 1,043 buffers with RSZ-3009 (insert_buffer failed on a hold buffer's
# output: insertBufferBeforeLoads with no loads), a known fault of the resizer's hold repair. The failed insertion
# changes nothing, so the repair runs again from where it stood, at most three times. Run again, it stopped on the
# same buffer each time, with the worst hold slack at +12.1 ps after the second attempt: if the last attempt stops
# too, the repair stands when the worst hold slack is at least half the margin.
for {set hold_attempt 1} {1} {incr hold_attempt} {
  if {![catch {repair_timing -hold -hold_margin $::env(NTM_ECO_HOLD_MARGIN) -skip_buffer_removal -max_buffer_percent 20 -verbose} message]} {
    break
  }
  if {![string match *RSZ-3009* $message]} {
    utl::error FLW 908 "Hold repair failed in attempt $hold_attempt: $message"
  }
  if {$hold_attempt >= 3} {
    set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_ps < 0.5 * $::env(NTM_ECO_HOLD_MARGIN)} {
      utl::error FLW 908 [format "Hold repair failed in attempt %d with the worst hold slack at %.1f ps: %s" $hold_attempt $hold_ps $message]
    }
    utl::warn FLW 910 [format "Hold repair stopped in each of %d attempts (%s); it stands with the worst hold slack at %.1f ps, under the margin of %s ps" \
      $hold_attempt $message $hold_ps $::env(NTM_ECO_HOLD_MARGIN)]
    break
  }
  utl::warn FLW 909 "Hold repair stopped in attempt $hold_attempt ($message) and runs again"
}
report_window "Repaired"
if {[llength $lane_nets]} {
  unset_dont_touch $lane_nets
}
if {[llength $lane_cells]} {
  unset_dont_touch $lane_cells
}

# Resized cells may move to fit. A change of threshold voltage alone keeps the cell's footprint and pins, so
# its cell stays and its wires stand.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set resized {}
set swapped 0
foreach inst $existing {
  set old [dict get $before [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $old} {
    continue
  }
  if {[footprint $master] eq [footprint $old]} {
    incr swapped
    continue
  }
  $inst setPlacementStatus PLACED
  lappend resized $inst
}
utl::info FLW 904 "[llength $resized] cells resized, $swapped swapped to another threshold voltage in place"
detailed_placement -max_displacement 60
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Nets of new and resized cells lose their wires, and global route covers them again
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
# Cells beside a new or resized cell keep their place, but their pins' access may change: in run t20n the ECO's
# detailed route stopped with DRT-1231 on an untouched register's scan input. Their nets are routed again too,
# apart from the lanes and the clock nets, which keep their wires: in run t21, which routed the neighbours' clock
# nets again as well, sign-off read hold 27 ps worse at FF than this ECO's own timing had.
set margin [$block micronsToDbu 0.6]
set bin [$block micronsToDbu 5.0]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && $inst ni $resized} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach other [dict get $bins $bx,$by] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]] &&
              ![string match lane_* [$net getName]] && ![string match clk* [$net getName]] &&
              ![string match clock_* [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
eco_unroute $touched
utl::info FLW 975 "Clock ECO: $added cells added, [llength $resized] resized, [dict size $touched] nets routed again\
  ($neighbours of them for the cells beside the new and resized ones)"
global_route -end_incremental -allow_congestion
if {$::env(NTM_LANE_GUIDES)} {
  set ::lane_guide_only $touched
  source $::env(NTM_ROOT)/flow/ntm_top/lane_guides.tcl
}

# DETAILED ROUTE
eco_route_and_write 5_route_eco_drc.rpt
