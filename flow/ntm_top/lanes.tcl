# LANES
# Every net between a probe's north edge and the top region that passes another probe gets a repeater
# in each channel that it crosses, all at one height of its own, its lane. The lanes are spread evenly
# over the probes' height, so each net runs straight on M6 at its lane from channel to channel. With the
# repeaters in the north band (run t3) every such net ran along the probes' north edge, and global
# routing overflowed there on M6 by three times the capacity, in every iteration.
# A broadcast net (configuration bus, timestamp, probe reset, freeze) runs the same way, as one chain
# per side from the top region outwards, with a repeater in each channel and each probe's pin on the
# segment that passes over it. With repair_design's repeaters in the north band (run t13) these nets
# took M4 and M2 in the band, about 210 ps for each 200 um at SS, and the configuration bus reached
# the farthest probe 181 ps late even with its registers clocked early.
source $::env(NTM_ROOT)/flow/ntm_top/strip.tcl
source $::env(NTM_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set plan [strip_plan]
set db [ord::get_db]
set master [$db findMaster $::env(NTM_LANE_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 975 "No lane buffer $::env(NTM_LANE_BUFFER)"
}
set row_height [$block micronsToDbu 0.27]

# PROBES AND CHANNELS
# Probes by their x, west to east. Channel k lies between probe k-1 and probe k, and only those that
# do not touch the top region take repeaters.
set probes [lsort -integer -index 0 [lmap inst [macros_of ntm_probe] { list [[$inst getBBox] xMin] $inst }]]
set region_west [$block micronsToDbu [dict get $plan region_west]]
set region_east [$block micronsToDbu [dict get $plan region_east]]
set channels {}
for {set index 1} {$index < 8} {incr index} {
  set west [[lindex $probes [expr {$index - 1}] 1] getBBox]
  set east [[lindex $probes $index 1] getBBox]
  if {[$west xMax] >= $region_west && [$east xMin] <= $region_east} {
    continue
  }
  set row_west ""
  set row_east ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set row_west [expr {$row_west eq "" ? [$box xMin] : max($row_west, [$box xMin])}]
      set row_east [expr {$row_east eq "" ? [$box xMax] : min($row_east, [$box xMax])}]
    }
  }
  if {$row_west eq "" || $row_east - $row_west < [$master getWidth]} {
    utl::error FLW 976 "Channel $index has no rows with room for a lane buffer"
  }
  dict set channels $index [list $row_west $row_east]
}
# Rows of the top region
set region_rows_west ""
set region_rows_east ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $region_west && [$box xMax] <= $region_east} {
    set region_rows_west [expr {$region_rows_west eq "" ? [$box xMin] : min($region_rows_west, [$box xMin])}]
    set region_rows_east [expr {$region_rows_east eq "" ? [$box xMax] : max($region_rows_east, [$box xMax])}]
  }
}
if {$region_rows_west eq ""} {
  utl::error FLW 984 "The top region has no rows"
}
set probe_box [[lindex $probes 0 1] getBBox]
set lane_low [expr {[$probe_box yMin] + [$block micronsToDbu $::env(NTM_LANE_MARGIN)]}]
set lane_high [expr {[$probe_box yMax] - [$block micronsToDbu $::env(NTM_LANE_TOP_KEEP)]}]

# STAGE REGISTERS
# Each probe's broadcast stage (u_stage_0 to u_stage_7) stands in the north band above the probe pins that
# it drives (place_stage_registers in strip.tcl, which the scan stitch called first), so that a broadcast lane
# ends at a register and the path into the probe is a few microns. A stage register's D pin then counts as a
# pin of its probe below.
set band_y [expr {[$probe_box yMax] + $row_height}]
set stage_probe [place_stage_registers]
utl::info FLW 972 "[dict size $stage_probe] stage registers in the north band above their probe pins"

# NETS
# A net takes lanes when exactly one probe pin is on it and every other pin is in the top region. A
# net with the probe pins that NTM_LANE_BAND_PINS names (scan enable, test mode) keeps the band's
# repeaters on M4 and M5, where the plan puts the slow nets.
set lanes {west {} east {}}
set inner_outputs {}
set broadcasts 0
set probe_index [dict create]
foreach entry $probes index {0 1 2 3 4 5 6 7} {
  dict set probe_index [[lindex $entry 1] getName] $index
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set probe_terms {}
  set probe_of [dict create]
  set others 0
  set outside 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend probe_terms $iterm
      dict set probe_of $iterm $inst
      continue
    }
    if {[dict exists $stage_probe [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend probe_terms $iterm
      dict set probe_of $iterm [dict get $stage_probe [$inst getName]]
      continue
    }
    incr others
    lassign [$inst getLocation] x y
    if {$x < $region_west || $x > $region_east} {
      incr outside
    }
  }
  if {[llength $probe_terms] == 0 || $others == 0 || $outside || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength $probe_terms] > 1} {
    # A broadcast: one chain per side, from the top region to the farthest probe on its pins
    set pin [regsub {\[[0-9]+\]$} [[[lindex $probe_terms 0] getMTerm] getName] {}]
    if {$pin in $::env(NTM_LANE_BAND_PINS)} {
      continue
    }
    set by_index [dict create]
    foreach iterm $probe_terms {
      if {![$iterm isInputSignal]} {
        utl::error FLW 981 "Net [$net getName] reaches several probes and is driven by one"
      }
      dict set by_index [dict get $probe_index [[dict get $probe_of $iterm] getName]] $iterm
    }
    lassign [[lindex $probe_terms 0] getAvgXY] found pin_x
    set pin_x [expr {$pin_x - [[[dict get $probe_of [lindex $probe_terms 0]] getBBox] xMin]}]
    foreach side {west east} {
      set side_terms [dict filter $by_index script {index iterm} {
        expr {$side eq "west" ? $index < 4 : $index >= 4}
      }]
      if {![dict size $side_terms]} {
        continue
      }
      set far [expr {$side eq "west" ? [tcl::mathfunc::min {*}[dict keys $side_terms]] : [tcl::mathfunc::max {*}[dict keys $side_terms]]}]
      set crossed {}
      foreach channel [lsort -integer [dict keys $channels]] {
        if {($side eq "west" && $channel > $far && $channel < 4) || ($side eq "east" && $channel <= $far && $channel > 4)} {
          lappend crossed $channel
        }
      }
      if {[llength $crossed]} {
        dict lappend lanes $side [list 8 $pin_x $net $side_terms $crossed]
        incr broadcasts
      }
    }
    continue
  }
  set iterm [lindex $probe_terms 0]
  set index [dict get $probe_index [[dict get $probe_of $iterm] getName]]
  set crossed {}
  foreach channel [lsort -integer [dict keys $channels]] {
    if {($index < 4 && $channel > $index && $channel < 4) || ($index >= 4 && $channel <= $index && $channel > 4)} {
      lappend crossed $channel
    }
  }
  if {![llength $crossed]} {
    if {[$iterm isOutputSignal]} {
      lappend inner_outputs [list $net $iterm]
    }
    continue
  }
  lassign [$iterm getAvgXY] found pin_x
  set side [expr {$index < 4 ? "west" : "east"}]
  dict lappend lanes $side [list $index $pin_x $net $iterm $crossed]
}

# Places a buffer of master at x, y (dbu) between input and output, and returns it
proc lane_buffer {block master name x y input output} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $buffer
}

# CHANNEL SLOTS
# A channel's rows are 2.81 um long, with a tap cell at each end. All of a channel's repeaters used to stand at its
# centre, one a row, and the detailed placer moved those that overlapped: in run t28 channels 3 and 5 held 597
# lane repeaters on 291 rows at the centre after placement (3_4), and 246 of them stood outside the channel after
# legalization, 173 in the south band. A lane whose repeater moved so ran 15 to 25 um off its height into the top
# region's edge repeater, and a head whose first repeater went to the south band dropped 96 um: 58 of those
# repeaters' inputs read 320 to 391 ps of slew at sign-off (run s35), against 320. Each row now offers as many
# places as its free length holds, packed from the west on the row's sites, and a repeater takes the free place
# nearest its lane's height.
set ::channel_slots [dict create]
foreach index [dict keys $channels] {
  lassign [dict get $channels $index] row_west row_east
  set rows_here [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $row_west && [$box xMax] <= $row_east} {
      dict set rows_here [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] {}]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $row_west || [$box xMin] >= $row_east} {
      continue
    }
    foreach y [dict keys $rows_here] {
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        lassign [dict get $rows_here $y] x0 x1 site taken
        dict set rows_here $y [list $x0 $x1 $site [concat $taken [list [list [$box xMin] [$box xMax]]]]]
      }
    }
  }
  set places [dict create]
  dict for {y row} $rows_here {
    lassign $row x0 x1 site taken
    # The widest free stretch of the row, between the cells that stand in it (the tap cells)
    set edges [list $x0]
    foreach span [lsort -integer -index 0 $taken] {
      lappend edges [lindex $span 0] [lindex $span 1]
    }
    lappend edges $x1
    set best {0 0}
    foreach {low high} $edges {
      set low [expr {max($low, $x0)}]
      if {$high - $low > [lindex $best 1] - [lindex $best 0]} {
        set best [list $low $high]
      }
    }
    lassign $best low high
    set x [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]
    set free {}
    while {$x + [$master getWidth] <= $high} {
      lappend free $x
      incr x [$master getWidth]
    }
    dict set places $y $free
  }
  dict set ::channel_slots $index $places
}
foreach index [dict keys $::channel_slots] {
  set count 0
  dict for {y free} [dict get $::channel_slots $index] {
    incr count [llength $free]
  }
  utl::info FLW 966 "Channel $index: $count repeater places on [dict size [dict get $::channel_slots $index]] rows"
}

# The free place of a channel nearest height y (dbu), taken; the search runs over the whole channel
proc take_slot {channel y} {
  upvar #0 ::channel_slots slots
  set places [dict get $slots $channel]
  set best ""
  foreach row_y [dict keys $places] {
    if {![llength [dict get $places $row_y]]} {
      continue
    }
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "Channel $channel has no free place for a repeater"
  }
  set free [dict get $places $best]
  dict set slots $channel $best [lrange $free 1 end]
  return [list [lindex $free 0] $best]
}

# REPEATERS
# Within a side the nets take lanes from the south up, the nearest probe's first and the broadcasts
# last, each probe's in the order of its pins. A lane is reached from the probe's north edge, so the
# farthest probes, whose paths are longest, take the lanes nearest that edge. A net driven by its
# probe runs its repeaters from the probe towards the top region, a net driven from the top region
# the other way.
proc lane_order {side index} {
  if {$index == 8} {
    return 8
  }
  return [expr {$side eq "west" ? 3 - $index : $index - 4}]
}

set relays {}
set head_master [$db findMaster $::env(NTM_LANE_HEAD_BUFFER)]
if {$head_master eq "NULL"} {
  utl::error FLW 983 "No lane head buffer $::env(NTM_LANE_HEAD_BUFFER)"
}
set heads 0
set added 0
set edges 0
foreach side {west east} {
  set nets [lsort -integer -index 1 [dict get $lanes $side]]
  set nets [lsort -integer -index 0 \
    [lmap entry $nets { lreplace $entry 0 0 [lane_order $side [lindex $entry 0]] [lindex $entry 0] }]]
  set nets [lmap entry $nets { lreplace $entry 0 1 [lindex $entry 1] }]
  set count [llength $nets]
  if {$count == 0} {
    continue
  }
  set step [expr {double($lane_high - $lane_low) / $count}]
  set lane 0
  foreach entry $nets {
    lassign $entry index pin_x net iterm crossed
    set y [expr {$lane_low + int(($lane + 0.5) * $step)}]
    set y [expr {$y - $y % $row_height}]
    incr lane
    if {$index == 8} {
      # Broadcast: a driver at the top region's edge on its side, then channels from the top region
      # outwards. The probe beside the region takes its pin from the driver's net. Past channel k lies
      # probe k-1 on the west side and probe k on the east, and its pin moves to the segment after that
      # channel. Driven from its register's own output (run t16), the first segment took 397.8 ps at SS.
      set edge_x [expr {$side eq "west" ? $region_rows_west : $region_rows_east - [$master getWidth]}]
      set previous [odb::dbNet_create $block "lane_[$net getName]_$side"]
      lane_buffer $block $master "lane_root_${side}_[incr added]" $edge_x $y $net $previous
      set beside [expr {$side eq "west" ? 3 : 4}]
      if {[dict exists $iterm $beside]} {
        set probe_iterm [dict get $iterm $beside]
        $probe_iterm disconnect
        $probe_iterm connect $previous
      }
      foreach channel [expr {$side eq "west" ? [lreverse $crossed] : $crossed}] {
        lassign [dict get $channels $channel] row_west row_east
        set next [odb::dbNet_create $block "lane_[$net getName]_$channel"]
        if {$next eq "NULL"} {
          utl::error FLW 982 "Lane net for [$net getName] in channel $channel exists already"
        }
        lane_buffer $block $master "lane_buf_${channel}_[incr added]" {*}[take_slot $channel $y] $previous $next
        set beyond [expr {$side eq "west" ? $channel - 1 : $channel}]
        if {[dict exists $iterm $beyond]} {
          set probe_iterm [dict get $iterm $beyond]
          $probe_iterm disconnect
          $probe_iterm connect $next
        }
        set previous $next
      }
      continue
    }
    # Channels in the order the signal passes them
    set from_probe [$iterm isOutputSignal]
    set towards_region [expr {$side eq "west" ? $crossed : [lreverse $crossed]}]
    set order [expr {$from_probe ? $towards_region : [lreverse $towards_region]}]

    # The probe's pin moves to a net of its own at the probe's end of the chain
    set probe_net [odb::dbNet_create $block "lane_[$net getName]_p"]
    if {$probe_net eq "NULL"} {
      utl::error FLW 977 "Lane net for [$net getName] exists already"
    }
    $iterm disconnect
    $iterm connect $probe_net
    set previous [expr {$from_probe ? $probe_net : $net}]

    # A probe's output reaches its lane through a head buffer in the north band above its pin. Driven by
    # the probe's port buffer alone, the drop to a low lane and the run to the channel reached 270 um, and
    # repair_design's buffers for it went into the bands, which took u_probe_0's drain words onto M2 in the
    # south band at 119 to 156 ps a segment (run t16).
    if {$from_probe} {
      set head_net [odb::dbNet_create $block "lane_[$net getName]_h"]
      lane_buffer $block $head_master "lane_head_[incr heads]" [expr {int($pin_x) - [$head_master getWidth] / 2}] \
        $band_y $probe_net $head_net
      set previous $head_net
    }
    # The lane ends at a repeater at the top region's edge, on its own height. Without it the last segment ran
    # from the last channel over the inner probe to a register inside the region, over 200 um, and
    # repair_design split 827 of those at their middle, which stacked the buffers in the bands over
    # u_probe_3 and u_probe_4 (run t20n).
    set stops [expr {$from_probe ? [concat $order edge] : [concat edge $order]}]
    set edge_x [expr {$side eq "west" ? $region_rows_west : $region_rows_east - [$master getWidth]}]
    set position 0
    foreach stop $stops {
      incr position
      set next [expr {$position == [llength $stops] ? ($from_probe ? $net : $probe_net) : \
        [odb::dbNet_create $block "lane_[$net getName]_$stop"]}]
      if {$stop eq "edge"} {
        lane_buffer $block $master "lane_edge_${side}_[incr edges]" $edge_x $y $previous $next
      } else {
        set repeater [lane_buffer $block $master "lane_buf_${stop}_[incr added]" {*}[take_slot $stop $y] $previous $next]
        if {$from_probe && $position == 1} {
          # The head's run: from the head buffer above the pin down to the lane and along it to this channel
          set channel_x [expr {[lindex [$repeater getLocation] 0]}]
          set run [expr {abs($channel_x - int($pin_x)) + ($band_y - $y)}]
          if {$run > [$block micronsToDbu $::env(NTM_LANE_RELAY_RUN)]} {
            lappend relays [list $net $stop $previous $repeater]
          }
        }
      }
      set previous $next
    }
  }
  utl::info FLW 978 "$side side: $count nets in lanes from [format %.2f [$block dbuToMicrons $lane_low]] to\
    [format %.2f [$block dbuToMicrons $lane_high]] um, [format %.3f [$block dbuToMicrons $step]] um apart"
}
# HEAD RELAYS
# A head whose run from the band down to its lane and along it to the first channel exceeds NTM_LANE_RELAY_RUN um
# gets a relay at the top of that channel: the head then runs along the probes' top rows, which carry no lanes,
# to the relay, and the relay drops down the channel to the lane's repeater. In run s35 the heads of 236 to 262 um
# (about 150 um of M6 and 96 of M7) read up to 391 ps of slew at sign-off behind a BUFx12f, and the channel
# segments of 184 um on M6 stayed within the limit. Relays take the channel's highest free places, above the lanes.
set relayed 0
foreach entry $relays {
  lassign $entry net channel head_net repeater
  set relay_net [odb::dbNet_create $block "lane_[$net getName]_r"]
  if {$relay_net eq "NULL"} {
    utl::error FLW 968 "Relay net for [$net getName] exists already"
  }
  set input [$repeater findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 969 "Lane repeater [$repeater getName] has no input A"
  }
  $input disconnect
  $input connect $relay_net
  lane_buffer $block $master "lane_relay_${channel}_[incr relayed]" {*}[take_slot $channel $band_y] $head_net $relay_net
}
utl::info FLW 964 "$relayed head relays at the top of their channels (heads over $::env(NTM_LANE_RELAY_RUN) um)"

# HEAD BUFFERS OF THE INNER PROBES
# The probes beside the top region reach it without a channel, so their outputs have no lane. Each still
# takes a head buffer in the north band above its pin: driven by the probe's port buffer alone, u_probe_3's
# and u_probe_4's drain words and read data reached their input registers with up to 840 ps of slew at SS
# (run t17).
foreach entry $inner_outputs {
  lassign $entry net iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$pin_y < [[[$iterm getInst] getBBox] yMax] - $row_height} {
    continue
  }
  set probe_net [odb::dbNet_create $block "lane_[$net getName]_p"]
  if {$probe_net eq "NULL"} {
    utl::error FLW 974 "Head net for [$net getName] exists already"
  }
  $iterm disconnect
  $iterm connect $probe_net
  lane_buffer $block $head_master "lane_head_[incr heads]" [expr {int($pin_x) - [$head_master getWidth] / 2}] \
    $band_y $probe_net $net
}

utl::info FLW 979 "$added lane repeaters in [dict size $channels] channels, $edges at the top region's edges,\
  $heads head buffers, $broadcasts broadcast chains among the lanes"

# The lanes' topology is final: repair_design may size their repeaters but not buffer their nets
# (place_repair.tcl lifts this after its own repair).
set_dont_touch [get_nets lane_*]
global_connect
