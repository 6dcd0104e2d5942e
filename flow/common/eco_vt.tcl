# VT SWAP ECO ON THE ROUTED DATABASE
# The LVT, RVT and SLVT flavours of a cell share its footprint and pin shapes and differ only in the Vt
# layers, so a swap changes no wire and the database stays routed. Cells on paths that miss setup take
# faster flavours, and the result is checked cell by cell against that rule before it is written.
# The session is built here rather than by the flow's loader, and takes the technology and the cells from
# the database alone: with the kit's LEFs read first, the database written back lost vias and wires in the
# GDS and broke minimum area thousands of times (p14, first try).
set platform $::env(PLATFORM_DIR)
set results $::env(NTM_ECO_RESULTS)

read_db $results/$::env(NTM_ECO_STAGE).odb

# CORNERS
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  # A macro view named with CORNER takes that corner's file (the probe's views at the top)
  foreach lib $::env(NTM_ECO_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}

read_sdc $::env(NTM_ECO_SDC)
set_propagated_clock [all_clocks]
# The resizer wants wire figures even though it moves no wire
source $platform/setRC.tcl
set_dont_use $::env(NTM_ECO_DONT_USE)

# PARASITICS
# Extracted beforehand by extract.tcl, in a session of its own, and read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NTM_ECO_SPEF)
}

proc eco_report {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
eco_report "Before the swaps"

# MASTERS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# Each round takes the worst path to every endpoint under the margin and gives each cell on it the next
# faster flavour (RVT to LVT, LVT to SLVT) until no endpoint is left or a round gains nothing. The
# resizer's own Vt move crashed here: its incremental mode calls the global router's database callback,
# which has no routing data in this session (signal 11 in grt::GlobalRouter::addDirtyNet, run p14).
# Scan flops are dont_use only to keep synthesis from mapping to them, so they may change flavour too (p26:
# u_counter.totals[320] launched the last path under the margin).
proc faster_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell flavour]} {
    return ""
  }
  set next [dict get {R L L SL} $flavour]
  set lib_cells [get_lib_cells -quiet */${cell}_ASAP7_75t_$next]
  if {[llength $lib_cells] == 0 || ([get_property [lindex $lib_cells 0] dont_use] && ![string match SDF* $cell])} {
    return ""
  }
  return [lindex $lib_cells 0]
}

# Output pins of the data path, from the startpoint on, so that no clock buffer is swapped
proc data_drivers {path} {
  set start [get_full_name [get_property $path startpoint]]
  set started 0
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$started} {
      set started [expr {[get_full_name $pin] eq $start}]
      if {!$started} {
        continue
      }
    }
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

set margin $::env(NTM_ECO_SETUP_MARGIN)
set round 0
set previous_tns [sta::total_negative_slack_cmd max]
while {$round < 20} {
  incr round
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [data_drivers $path] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match {ICG*} $master]} {
        continue
      }
      set faster [faster_flavour $master]
      if {$faster ne ""} {
        replace_cell $inst $faster
        incr changed
      }
    }
  }
  set tns [sta::total_negative_slack_cmd max]
  puts "Vt ECO round $round: $changed swaps, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    total [format %.1f [sta::time_sta_ui $tns]] ps"
  if {$changed == 0 || $tns <= $previous_tns + 1e-12} {
    break
  }
  set previous_tns $tns
}

# HOLD
# Sign-off reads hold at the probe's inputs several ps worse than this session: s38 on p26 missed by 2.6 ps at
# u_tap.req_valid_q, where the flow had read +5.1 ps. Each round takes the worst hold path to every endpoint under
# NTM_ECO_HOLD_MARGIN_VT and gives the first data cell on it that has setup to spare the next slower flavour
# (SLVT to LVT, LVT to RVT). A swap that takes setup through the cell under the setup margin is undone.
#
# With NTM_ECO_HOLD_FLOPS at 1 a scan flop may take a slower flavour too, and is kept only while every pin of it
# keeps the setup margin, its data input included. The top's broadcast stage registers launch straight into the
# probes' pins through one inverter that is already RVT, and flat timing of t32 with p27 read hold there 5 ps worse
# than the top's own timing through the probe's view.
set hold_flops [expr {[info exists ::env(NTM_ECO_HOLD_FLOPS)] && $::env(NTM_ECO_HOLD_FLOPS)}]
proc slower_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> cell flavour]} {
    return ""
  }
  set next [dict get {SL L L R} $flavour]
  set lib_cells [get_lib_cells -quiet */${cell}_ASAP7_75t_$next]
  if {[llength $lib_cells] == 0 || ([get_property [lindex $lib_cells 0] dont_use] && !($::hold_flops && [string match SDF* $cell]))} {
    return ""
  }
  return [lindex $lib_cells 0]
}

proc worst_pin_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Paths into a macro's pins take NTM_ECO_HOLD_MARGIN_MACRO when it is set. Flat timing reads hold into the probes
# at least 11 ps worse than the top does through the probe's view (t32 with p27: over +10 ps at the top, -1.4 ps
# flat).
set hold_margin $::env(NTM_ECO_HOLD_MARGIN_VT)
set macro_margin [expr {[info exists ::env(NTM_ECO_HOLD_MARGIN_MACRO)] ? $::env(NTM_ECO_HOLD_MARGIN_MACRO) : $hold_margin}]
proc hold_wanted {path} {
  set endpoint [get_property $path endpoint]
  set margin $::hold_margin
  if {[get_property $endpoint is_port] == 0
      && ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
    set margin $::macro_margin
  }
  return [expr {[get_property $path slack] < $margin}]
}
set hold_round 0
while {$hold_round < 10} {
  incr hold_round
  set changed 0
  # Paths are read whole before any swap, since a swap leaves the timer's paths stale
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($hold_margin, $macro_margin)}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[hold_wanted $path]} {
      lappend candidates [lmap pin [data_drivers $path] { get_full_name $pin }]
    }
  }
  foreach names $candidates {
    foreach name $names {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set flop [string match {SDF*} $master]
      if {($flop && !$hold_flops) || [string match {ICG*} $master]} {
        continue
      }
      set slower [slower_flavour $master]
      if {$slower eq "" || [get_property $pin slack_max] < $margin + 20} {
        continue
      }
      replace_cell $inst $slower
      if {[get_property $pin slack_max] < $margin || ($flop && [worst_pin_setup $inst] < $margin)} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
      break
    }
  }
  puts "Vt ECO hold round $hold_round: $changed swaps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {$changed == 0} {
    break
  }
}

# CHECK
# Every changed cell must keep its drive and function and change only its flavour
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 970 "ECO added $name, which would need routing"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
  if {$old_cell ne $new_cell} {
    utl::error FLW 971 "ECO changed $name from $old to $new, not only its flavour"
  }
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 972 "ECO removed cells"
}
puts "Vt ECO: $swapped cells swapped"
eco_report "After the swaps"

write_db $results/$::env(NTM_ECO_OUT).odb
