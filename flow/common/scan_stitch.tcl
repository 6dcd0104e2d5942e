# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(NTM_SCAN_CHAINS)
set band [expr {[$block micronsToDbu 5.0]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 910 "Only [llength $flops] scan flops for $chain_count chains"
}

# Returns the net that a port drives into the core, past its input buffer if it has one.
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[string match {BUF*} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# A flop is gated when a clock gate drives its clock pin
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]}]
}

# Orders one stripe of flops as a U from its north edge: down the west half and back up the east
# half, in 5 um bands with alternating direction, so that both chain ends sit near the north pins.
proc u_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set ordered {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {down up} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set east [expr {!$east}]
    }
  }
  return $ordered
}

# CHAINS
# Stripes of equal flop count from west to east, one chain each
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set scan_in_net {}
set chain_ends {}
set sync_stage $::env(NTM_SYNC_FIRST_STAGE)

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set order [u_order [lrange $flops $first $last] $band]

  # A chain must not end on a synchronizer's first stage, so such a flop moves one place up. Neither end
  # may sit behind a clock gate either: the gated branch arrives after the free one (about 60 ps in p11),
  # and a chain end is a port register, whose clock must stay near the mean.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && ([string match $sync_stage [[lindex $order $end 0] getName]] || [gated [lindex $order $end 0]])} {
    set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
    incr end -1
  }
  # With two such flops at the tail the swaps above leave one there, so the last free flop goes to the end
  if {[string match $sync_stage [[lindex $order end 0] getName]] || [gated [lindex $order end 0]]} {
    set free [expr {[llength $order] - 2}]
    while {$free > 0 && ([string match $sync_stage [[lindex $order $free 0] getName]] || [gated [lindex $order $free 0]])} {
      incr free -1
    }
    set order [linsert [lreplace $order $free $free] end [lindex $order $free]]
  }
  if {[string match $sync_stage [[lindex $order end 0] getName]] || [gated [lindex $order end 0]]} {
    utl::error FLW 911 "Chain $chain can only end on a synchronizer or a gated flop"
  }
  set start 0
  while {$start < [llength $order] - 2 && [gated [lindex $order $start 0]]} {
    set order [lreplace $order $start [expr {$start + 1}] [lindex $order [expr {$start + 1}]] [lindex $order $start]]
    incr start
  }
  # With two gated flops at the head the swaps above leave one there, so the first free flop comes forward
  if {[gated [lindex $order 0 0]]} {
    set free 1
    while {$free < [llength $order] - 1 && [gated [lindex $order $free 0]]} {
      incr free
    }
    set order [linsert [lreplace $order $free $free] 0 [lindex $order $free]]
  }
  if {[gated [lindex $order 0 0]]} {
    utl::error FLW 916 "Chain $chain can only start on a gated flop"
  }

  # STITCH
  # A scan_in port that nothing reads in the RTL gets no port buffer from the flow (run p9: scan_in[0]), so
  # the chain gets one here, beside the pin.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [port_net $block "scan_in\[$chain\]"]
  if {$previous eq [$port getNet]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$block micronsToDbu 1.0]}]
    $buffer setPlacementStatus PLACED
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # SCAN OUT
  # The RTL ties scan_out low. The tie goes, and the chain end drives the port buffer or the port.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 912 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match {BUF*} $driver_master]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    set tie [$tie_net getFirstOutput]
    if {$tie eq "NULL" || ![string match {TIELO*} [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 915 "scan_out\[$chain\] is not tied low in the RTL"
    }
    set tie [$tie getInst]
  } elseif {[string match {TIELO*} $driver_master]} {
    $driver disconnect
    set tie $driver_inst
    set tie_net NULL
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$block micronsToDbu 1.0]}]
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 913 "scan_out\[$chain\] is driven by $driver_master, not by a tie"
  }

  # Remove the tie once nothing else uses it
  if {$tie ne "NULL"} {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isConnected] && [$iterm getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
  lappend chain_ends [llength $order]
}
utl::info FLW 914 "Scan chains stitched: [join $chain_ends { }] flops"

# SUPPLIES
# Port buffers and the chain-end buffers are newer than the power grid
global_connect
