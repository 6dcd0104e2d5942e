# LANE GUIDES
# Each net of a lane is guided on M6 along its lane's gcell rows, with an M7 column from the lane to any
# pin that lies off it (a head buffer in the north band, a probe pin, a load in the top region) and a via
# stack at each pin. Left to global routing, 708 lane nets ran more than 30% of their length below M6
# (run t17), down a channel and along a band on M2 to M5: lane_drain_data[268]_h took 153 um of M2 and none
# of M6 or M7. The detailed router then finds its tracks inside these guides.
source $::env(NTM_ROOT)/flow/ntm_top/strip.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set ::lane_grid [list $grid_x $grid_y [$block getDieArea]]

# Gcells each side of the lane's own row, of a pin's column for its M7 drop, and of a pin's gcell for its via
# stack. With one row each side and the stack in the pin's gcell alone (0.57 um square), run t19's detailed route
# began at 162,520 violations and stood at 32,193 after five iterations (run t11, unguided: 9,938 after its first):
# the repeaters of about four lanes share each channel gcell, and their stacks had no room beside the channel's
# straps.
set lane_rows 2
set column_spread 1
set stack_spread 2

proc is_lane_cell {inst} {
  set name [$inst getName]
  return [expr {[string match lane_buf_* $name] || [string match lane_root_* $name] || [string match lane_edge_* $name] || [string match lane_head_* $name] || [string match lane_relay_* $name]}]
}

# The gcell index range that covers low to high (dbu) on one axis, widened by extra gcells each side
proc gcell_range {coords low high extra} {
  set first 0
  set last 0
  for {set index 0} {$index < [llength $coords]} {incr index} {
    if {[lindex $coords $index] <= $low} {
      set first $index
    }
    if {[lindex $coords $index] < $high} {
      set last $index
    }
  }
  return [list [expr {max(0, $first - $extra)}] [expr {min([llength $coords] - 1, $last + $extra)}]]
}

proc gcell_box {first_x last_x first_y last_y} {
  lassign $::lane_grid grid_x grid_y die
  set x1 [expr {$last_x + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$last_x + 1}]] : [$die xMax]}]
  set y1 [expr {$last_y + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$last_y + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $grid_x $first_x] [lindex $grid_y $first_y] $x1 $y1]
}

# A guide's via layer is the routing layer above it, and the top one's its own, as in spine_guides.tcl
proc add_guide {net layer box} {
  set tech [ord::get_db_tech]
  set routing [$tech findLayer $layer]
  set above [expr {$layer eq $::env(MAX_ROUTING_LAYER) ? $routing : [$tech findRoutingLayer [expr {[$routing getRoutingLevel] + 1}]]}]
  return [odb::dbGuide_create $net $routing $above $box 0]
}

# An ECO guides only the nets that it routes again (::lane_guide_only, a dict by name)
set guided 0
set columns 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[info exists ::lane_guide_only] && ![dict exists $::lane_guide_only [$net getName]]} {
    continue
  }

  # The lane's height is that of its repeaters, whose input or output is on the net. A lane root's input
  # net is the register's own, inside the top region, and keeps its global route.
  set lane_y {}
  set lane_driven 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_lane_cell $inst]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set lane_driven 1
    }
    if {![string match lane_head_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend lane_y $y
    }
  }
  if {!$lane_driven && ![llength $lane_y]} {
    continue
  }
  if {!$lane_driven} {
    set roots_only 1
    foreach iterm [$net getITerms] {
      if {[is_lane_cell [$iterm getInst]] && ![string match lane_root_* [[$iterm getInst] getName]] && ![string match lane_edge_* [[$iterm getInst] getName]]} {
        set roots_only 0
      }
    }
    if {$roots_only} {
      continue
    }
  }
  if {![llength $lane_y]} {
    # A head buffer's net that was rebuffered before it reached its lane keeps its global route
    continue
  }
  set lane_y [lindex [lsort -integer $lane_y] [expr {[llength $lane_y] / 2}]]
  lassign [gcell_range $grid_y $lane_y $lane_y $lane_rows] row_low row_high

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  # Pins: access and a via stack to M6 in the pin's gcell, and a column on M7 to the lane if the pin lies
  # off the lane's rows
  set west ""
  set east ""
  set last_x [expr {[llength $grid_x] - 1}]
  set last_y [expr {[llength $grid_y] - 1}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lassign [gcell_range $grid_x [$box xMin] [$box xMax] 0] column_low column_high
    lassign [gcell_range $grid_y [$box yMin] [$box yMax] 0] pin_low pin_high
    set west [expr {$west eq "" ? $column_low : min($west, $column_low)}]
    set east [expr {$east eq "" ? $column_high : max($east, $column_high)}]
    set stack_box [gcell_box [expr {max(0, $column_low - $stack_spread)}] [expr {min($last_x, $column_high + $stack_spread)}] \
      [expr {max(0, $pin_low - $stack_spread)}] [expr {min($last_y, $pin_high + $stack_spread)}]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # A probe pin on M5 at the probe's north edge, reached from the band or from M6 above it
      foreach layer {M4 M5 M6} {
        add_guide $net $layer $stack_box
      }
    } else {
      set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] \
        [gcell_box $column_low $column_high $pin_low $pin_high] 0]
      $guide setIsConnectedToTerm 1
      foreach layer {M2 M3 M4 M5 M6} {
        add_guide $net $layer $stack_box
      }
    }
    if {$pin_high < $row_low || $pin_low > $row_high} {
      set low [expr {min($pin_low, $row_low)}]
      set high [expr {max($pin_high, $row_high)}]
      set drop_low [expr {max(0, $column_low - $column_spread)}]
      set drop_high [expr {min($last_x, $column_high + $column_spread)}]
      add_guide $net M7 [gcell_box $drop_low $drop_high $low $high]
      add_guide $net M6 [gcell_box $drop_low $drop_high $row_low $row_high]
      incr columns
    }
  }

  # The lane itself
  add_guide $net M6 [gcell_box $west $east $row_low $row_high]
  incr guided
}
utl::info FLW 965 "$guided lane nets guided on M6 along their lanes, $columns M7 columns to pins off the lane"
