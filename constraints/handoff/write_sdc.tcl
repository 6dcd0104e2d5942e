lassign $argv level mode corner output revision
if {[llength $argv] != 5 || $level ni {ntm_probe ntm_top} || $mode ni {func shift}
    || $corner ni {slow typical fast} || $revision ni {a0 b0}} {
  puts stderr "usage: tclsh write_sdc.tcl ntm_probe|ntm_top func|shift slow|typical|fast OUTPUT a0|b0"
  exit 1
}

# REGISTER ARRIVAL
# Both clocks take the specification's insertion delay (Levels, clocks and modes). The probe's registers see
# noc_clk's less the spine of its revision, which ends at the probe's noc_clk pin.
set noc_insertion {slow 573.0 typical 462.0 fast 403.5}
set noc_spine {a0 {slow 347.8 typical 282.5 fast 247.8} b0 {slow 344.1 typical 280.2 fast 246.4}}
set fabric_insertion {slow 141.6 typical 103.3 fast 83.4}

set arrival(noc_clk) [dict get $noc_insertion $corner]
set basis(noc_clk) "the strip's noc_clk insertion delay (specification, Levels, clocks and modes)"
if {$level eq "ntm_probe"} {
  set arrival(noc_clk) [expr {$arrival(noc_clk) - [dict get $noc_spine $revision $corner]}]
  set basis(noc_clk) "the strip's noc_clk insertion delay less its spine to the probe's pin in $revision\
                      (specification, Levels, clocks and modes)"
}
set arrival(fabric_clk) [dict get $fabric_insertion $corner]
set basis(fabric_clk) "the strip's fabric_clk insertion delay (specification, Levels, clocks and modes)"

set conditions {slow "SS, 0.63 V, 100 C" typical "TT, 0.70 V, 25 C" fast "FF, 0.77 V, 0 C"}

# OBJECTS
# The mode's SDC runs here with every SDC command replaced by one that writes it out, so its variables, loops
# and sourced files come out resolved. A collection is a list of kind:name words, so that concat and list
# variables work as in the SDC.
proc get_ports {args} {
  set names [lindex $args end]
  return [lmap name $names { string cat port: $name }]
}
proc get_clocks {names} { lmap name $names { string cat clock: $name } }
proc get_lib_cells {names} { lmap name $names { string cat lib_cell: $name } }
proc all_inputs {} { list all:all_inputs }
proc all_outputs {} { list all:all_outputs }
proc all_clocks {} { list all:all_clocks }

proc get_property {object property} {
  set name [string range [lindex $object 0] 6 end]
  if {![string match clock:* $object] || $property ne "period" || ![info exists ::period($name)]} {
    error "get_property $object $property: only the period of a clock made above is known"
  }
  return $::period($name)
}

proc objects {collection} {
  set kinds [lsort -unique [lmap word $collection { lindex [split $word :] 0 }]]
  if {[llength $kinds] != 1} {
    error "a collection of several kinds: $collection"
  }
  set names [lmap word $collection { string range $word [expr {[string first : $word] + 1}] end }]
  switch $kinds {
    all { return [expr {$names eq "all_inputs_no_clocks" ? "\[all_inputs -no_clocks\]" : "\[[lindex $names 0]\]"}] }
    port { return "\[get_ports [wrap $names]\]" }
    clock { return "\[get_clocks [wrap $names]\]" }
    lib_cell { return "\[get_lib_cells [wrap $names]\]" }
  }
}

proc wrap {names} {
  if {[llength $names] == 1 && ![string match {*\[*} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  # The first line follows the command, so it is kept shorter
  set lines {}
  set line ""
  set limit 40
  foreach name $names {
    if {[string length $line] + [string length $name] > $limit} {
      lappend lines $line
      set line ""
      set limit 100
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "{[join $lines "\n  "]}"
}

# COMMANDS
# Every argument that holds objects is written as a collection, every other one as it stands.
proc emit {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[llength $argument] > 0 && [regexp {^(port|clock|lib_cell|all):} [lindex $argument 0]]} {
      lappend words [objects $argument]
    } elseif {[string is double -strict $argument]} {
      lappend words [number $argument]
    } else {
      lappend words $argument
    }
  }
  lappend ::emitted [join $words " "]
}

proc number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "-0" ? 0 : $text}]
}

foreach command {set_clock_uncertainty set_case_analysis set_load set_timing_derate
                 set_false_path set_max_delay set_min_delay set_multicycle_path set_propagated_clock
                 set_input_transition set_max_transition set_max_fanout set_max_capacitance} {
  proc $command {args} "emit $command \$args"
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set ::period($name) [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  foreach argument $args {
    foreach word $argument {
      if {[string match port:* $word]} {
        lappend ::clock_ports $word
      }
    }
  }
  emit create_clock $args
}

# A clock port takes no driving cell: the register arrival above counts from the clock pin, and a driving cell
# would put every register behind that pin later by its delay (44 ps at SS on the probe's noc_clk). The
# mode's driving cell goes to the other inputs.
set clock_ports {}
proc set_driving_cell {args} {
  set kept {}
  foreach argument $args {
    if {$argument eq "all:all_inputs"} {
      set argument all:all_inputs_no_clocks
    } elseif {[llength $argument] > 0 && [string match port:* [lindex $argument 0]]} {
      set ports {}
      foreach word $argument {
        if {$word ni $::clock_ports} {
          lappend ports $word
        }
      }
      set argument $ports
      if {![llength $argument]} {
        return
      }
    }
    lappend kept $argument
  }
  emit set_driving_cell $kept
}

# The sign-off command's helper gives '-clock CLOCK -reference_pin PIN' for the register nearest the mean
# arrival. Here the arrival is a number, so the reference pin becomes an offset on the delay.
proc at_mean_arrival {clock} {
  list -clock $clock -reference_pin arrival:$clock
}

proc port_delay {command sign arguments} {
  set words {}
  set offset 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-reference_pin" && [string match arrival:* [lindex $arguments $i+1]]} {
      set clock [string range [lindex $arguments [incr i]] 8 end]
      set offset [expr {$sign * $::arrival($clock)}]
      set ::resolved($clock) 1
    } else {
      lappend words $word
    }
  }
  set position [lsearch -regexp $words {^-?[0-9.]+$}]
  lset words $position [expr {[lindex $words $position] + $offset}]
  emit $command $words
}
proc set_input_delay {args} { port_delay set_input_delay 1 $args }
proc set_output_delay {args} { port_delay set_output_delay -1 $args }

# SOURCES
# Comments go out with the next command that writes something. A blank line after a command that wrote
# nothing drops them, so a heading over variables alone is not carried to the next group.
proc run_file {path} {
  if {[file normalize $path] eq "/opt/signoff/sdc.tcl"} {
    return
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set comments {}
  set command ""
  foreach line $lines {
    if {$command eq "" && [string match "#*" [string trim $line]]} {
      lappend comments [string trim $line]
      continue
    }
    if {$command eq "" && [string trim $line] eq ""} {
      if {[llength $::emitted] && [lindex $::emitted end] ne ""} {
        lappend ::emitted ""
      }
      set comments {}
      continue
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set before [llength $::emitted]
    uplevel #0 $command
    set command ""
    if {[llength $::emitted] > $before && [llength $comments]} {
      set ::emitted [linsert $::emitted $before {*}$comments]
      set comments {}
    }
  }
}

proc source {path} { run_file $path }

set emitted {}
run_file constraints/${level}_$mode.sdc
if {[lindex $emitted end] ne ""} {
  lappend emitted ""
}
lappend emitted "# PROPAGATED CLOCKS" \
  "# The port delays count from the register arrival above, so every clock is timed through its tree." \
  "set_propagated_clock \[all_clocks\]"

# HEADER
set header [list "# $level, $mode mode, $corner corner ([dict get $conditions $corner]). Times in ps, loads in fF."]
foreach clock [lsort -decreasing [array names resolved]] {
  lappend header "# Port delays of $clock count from its register arrival of [number $arrival($clock)] ps after\
                  the $clock pin," "# $basis($clock)."
}

set file [open $output w]
puts $file [join $header "\n"]
puts $file ""
puts $file [string trimright [join $emitted "\n"]]
close $file
