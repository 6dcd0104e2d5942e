# BLOCK VIEWS
# One corner a session: with several corners loaded, the fast view takes the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set design $::env(NTM_VIEW_DESIGN)
set corner $::env(NTM_VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set out $::env(NTM_VIEW_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NTM_VIEW_MACRO_LEFS) {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
# Macro views named with CORNER take this session's corner
foreach lib $::env(NTM_VIEW_MACRO_LIBS) {
  read_liberty [string map [list CORNER $corner] $lib]
}

read_db $::env(NTM_VIEW_ODB)

# A clock port's driving cell would be counted into every arc of the view and into the registers' clock
# arrival. set_input_transition leaves a driving cell in place: the probe's views up to run p24 had the SDC's
# BUFx2 on noc_clk, which put every register 44 ps later at SS than in flat timing of the strip (run t25), where
# the top's own buffer drives the pin. The SDC is read without the driving cells of its clock ports.
set stream [open $::env(NTM_VIEW_SDC)]
set sdc_lines [split [read $stream] \n]
close $stream
set clock_ports {}
foreach line $sdc_lines {
  if {[regexp {^create_clock .*\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
set dropped 0
foreach line $sdc_lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
set view_sdc $out/${design}_${corner}_view.sdc
set stream [open $view_sdc w]
puts $stream [join $kept \n]
close $stream
utl::info FLW 907 "Views of $design: clock ports $clock_ports, $dropped driving cells on them left out of the SDC"
read_sdc $view_sdc

# Extracted parasitics once routed, else the placement estimate with the tree's wire. A SPEF named with
# CORNER is this session's corner's extraction.
if {[info exists ::env(NTM_VIEW_SPEF)] && $::env(NTM_VIEW_SPEF) ne ""} {
  read_spef [string map [list CORNER $corner] $::env(NTM_VIEW_SPEF)]
} else {
  source $platform/setRC.tcl
  source $::env(NTM_ROOT)/flow/common/cts_wire.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Each clock is named as its port, and its edge at the port is ideal.
foreach clock [all_clocks] {
  set_input_transition 0 [get_ports [get_name $clock]]
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# NOC_CLK AT THE REGISTERS
# The top balances its own registers to these arrivals. The Liberty view's clock tree arcs do not give them:
# they lay 28 to 50 ps above the registers of the probe's routed database in run t17.
set late {}
set early {}
foreach pin [all_registers -clock noc_clk -clock_pins] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
  utl::error FLW 960 "noc_clk reaches no register of $design"
}
set stream [open $out/${design}_$corner.clock w]
puts $stream "registers [llength $late]"
foreach side {late early} {
  set values [set $side]
  puts $stream [format "%s_min %.1f" $side [tcl::mathfunc::min {*}$values]]
  puts $stream [format "%s_mean %.1f" $side [expr {[tcl::mathop::+ 0 {*}$values] / [llength $values]}]]
  puts $stream [format "%s_max %.1f" $side [tcl::mathfunc::max {*}$values]]
}
close $stream
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
