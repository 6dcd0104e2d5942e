# PARASITICS AND SLACK
# The ECO's extraction is made in a session of its own (flow/common/extract.tcl), since a database written after
# extraction loses wire segments, and read for each corner, since one read serves only the first.
proc eco_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(NTM_ECO_SPEF)
  }
}

# Worst setup, total setup and worst hold as this session's timing reads them (ps)
proc report_eco {label} {
  utl::info FLW 918 [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ECO SCOPE
# Fillers go and the placed cells are locked, so that only new and resized cells are legalized. Returns each cell's
# master before the ECO, by cell name, and the locked cells, which the ECO sets PLACED again after legalizing.
proc eco_lock_existing {} {
  remove_fillers
  set before [dict create]
  set existing {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend existing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return [list $before $existing]
}

# The nets of the changed cells, and every net of two pins or more without wires, by name
proc eco_touched_nets {changed} {
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# DETAILED ROUTE OF AN ECO
# The routed top's ECO stages (eco_clock.tcl, eco_lanes.tcl) end with a detailed route of the whole database, in
# which only the nets without wires are routed anew. A pin without an access point (DRT-1231) stops the router,
# even on a net that was not touched (run t20n): its net loses its wires and the route runs again, at most four
# times. The route's markers go to REPORTS_DIR/DRC_NAME.
proc eco_detailed_route {drc_name} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/$drc_name -droute_end_iter $::env(NTM_ECO_ROUTE_ITERATIONS) -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= 4} {
      utl::error FLW 967 "Detailed route of the ECO failed in attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 968 "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 969 "Attempt $attempt: no access point on $pin; net [$net getName] is routed again"
    }
  }
}

# Wires off each net of a dict by name, for the incremental global route and the detailed route to take again
proc eco_unroute {nets} {
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The ECO's last steps: detailed route, fill, supplies and the routed database
proc eco_route_and_write {drc_name} {
  eco_detailed_route $drc_name
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

# LANE SLEW
# The worst slew at a pin over both corners, as this session's timing reads it (ps)
proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    utl::error FLW 930 "No timing pin for [$iterm getName]"
  }
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      utl::error FLW 931 "No $property at [$iterm getName]: '$value'"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Nets driven by a lane cell with a load over limit ps, by name, and the worst load slew of all lane nets
proc select_lanes {limit} {
  set block [ord::get_db_block]
  set selected [dict create]
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match lane_* [[$driver getInst] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [pin_slew $iterm]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        dict set selected [$net getName] $net
      }
    }
  }
  return [list $selected $worst]
}
