# CLOCK SLEW ECO ON THE ROUTED PROBE
# Sign-off's clock pin slew limit is 60 ps at the typical corner. In run b10 the leaf buffer of statistics bank 0's
# low half stood at the west end of its 29 registers, 36 um from the farthest, and their clock pins read 66.6 ps at
# TT (68.6 ps at SS), on M2 and M3. A clock buffer whose sinks read over NTM_ECO_CLOCK_SLEW ps here moves to the
# middle of its sinks, and only its own two nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_clock.odb 5_route.sdc
source $::env(NTM_ROOT)/flow/ntm_top/eco_route.tcl
set_propagated_clock [all_clocks]

# PARASITICS
eco_read_parasitics
report_eco "Routed"

# EARLY CLOCK GATES
# The tree step copies a clock gate with its first buffers to the far side of a register file, onto the net above
# the gate (clock_tree_sides.tcl). In run b10 the copy of statistics bank 1's gate hung on a leaf of the free tree,
# and the 13 registers of bank 1's low half behind it arrived 76 ps before the registers' mean at SS, which alone
# took the strip's skew over 100 ps. A gate whose registers arrive on average more than NTM_ECO_CLOCK_EARLY ps
# before the mean gets buffers ahead of its clock input, one at a time, until they come within half of that.
source $::env(NTM_ROOT)/flow/common/clock_tree.tcl
set block [ord::get_db_block]
set register_pins {}
set gate_pins [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {![string match {*DF*} [[$inst getMaster] getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  lappend register_pins $pin
  set driver [net_driver [clock_tree_root [$iterm getNet]]]
  if {$driver ne "" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_pins [[$driver getInst] getName] $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_mean [mean_arrival $register_pins]
set early_gates {}
dict for {gate pins} $gate_pins {
  set lag [expr {$register_mean - [mean_arrival $pins]}]
  if {$lag > $::env(NTM_ECO_CLOCK_EARLY)} {
    lappend early_gates $gate
    utl::info FLW 927 [format "Clock gate %s: %d registers, %.1f ps before the mean of %d" $gate [llength $pins] $lag \
      [llength $register_pins]]
  }
}

# SLOW CLOCK NETS
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match {BUF*} [[$driver getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [pin_slew $iterm])}]
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$worst > $::env(NTM_ECO_CLOCK_SLEW)} {
    set master [$driver getMaster]
    set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
    set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    lappend moves [list $driver $x $y]
    utl::info FLW 923 [format "Net %s: worst sink slew %.1f ps behind %s, %d sinks" [$net getName] $worst \
      [$driver getName] $sinks]
  }
}
if {![llength $moves] && ![llength $early_gates]} {
  utl::info FLW 924 "Clock ECO: no clock sink over $::env(NTM_ECO_CLOCK_SLEW) ps and no early clock gate, the routed\
    database stands"
  exit
}

# MOVE
# Every other cell is locked, so detailed placement legalizes the moved buffers alone
lassign [eco_lock_existing] before existing
global_route -start_incremental
foreach move $moves {
  lassign $move driver x y
  $driver setPlacementStatus PLACED
  $driver setLocation $x $y
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_buffers {}
foreach gate $early_gates {
  set gate_inst [$block findInst $gate]
  set clock_iterm [$gate_inst findITerm CLK]
  set pins [dict get $gate_pins $gate]
  for {set count 1} {$count <= 6 && $register_mean - [mean_arrival $pins] > $::env(NTM_ECO_CLOCK_EARLY) / 2.0} {incr count} {
    # Plain names: nets named after an escaped instance name lost their parasitics in the SPEF (first try of s53)
    set above [$clock_iterm getNet]
    set index [expr {[llength $delay_buffers] + 1}]
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_$index"]
    set below [odb::dbNet_create $block "clock_delay_net_$index"]
    $below setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $below
    $clock_iterm connect $below
    lassign [$gate_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend delay_buffers $buffer
  }
  utl::info FLW 928 [format "Clock gate %s: %d buffers ahead, %.1f ps before the mean" $gate [expr {$count - 1}] \
    [expr {$register_mean - [mean_arrival $pins]}]]
}
report_eco "Clock changed, new nets without wire"

# HOLD
# A later clock at a delayed gate's registers takes hold margin from the paths into them
repair_timing -hold -hold_margin $::env(NTM_ECO_HOLD_MARGIN) -skip_buffer_removal -max_buffer_percent 1 -verbose
report_eco "Hold repaired"

detailed_placement -max_displacement 10
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set changed [lmap move $moves {lindex $move 0}]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend changed $inst
  }
}
set touched [eco_touched_nets $changed]
foreach move $moves {
  lassign [[lindex $move 0] getLocation] x y
  utl::info FLW 925 [format "%s moved to %.2f %.2f um" [[lindex $move 0] getName] [$block dbuToMicrons $x] \
    [$block dbuToMicrons $y]]
}
utl::info FLW 926 "Clock ECO: [llength $moves] buffers moved, [llength $delay_buffers] delay buffers and\
  [expr {[llength $changed] - [llength $moves] - [llength $delay_buffers]}] hold buffers added, [dict size $touched] nets\
  routed again"
eco_unroute $touched
global_route -end_incremental -allow_congestion
eco_route_and_write 5_route_eco_clock_drc.rpt
