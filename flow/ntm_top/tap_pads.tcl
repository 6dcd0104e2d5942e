# TAP INPUT PADS
# A tap input passes from its port through the top's port buffer straight up to the probe's pin. Its budget
# counts from the mean register arrival: at the top that of the top's own registers, since the probes are
# views, and in flat timing that of the whole strip, nearly all of whose registers are inside the probes.
# Flat timing of run t26 read hold -25.4 ps at FF and -19.9 ps at SS at the probes' tap registers, 4,919
# endpoints of them, where the top's own timing, against its later registers, met hold: the flat reference
# register's early arrival and the tap registers' late one both include the probe's own tree, which the view
# does not derate, and the top's repair never saw the miss. The same run read setup +239 ps at SS on those
# paths. So every tap input gets NTM_TAP_PADS buffers of NTM_TAP_PAD_CELL in front of its probe pin, placed in
# the south band beside the pin's driver; the hold repairs of the flow and of the clock ECO add more where
# they see a need.
set block [ord::get_db_block]
set pad_cell $::env(NTM_TAP_PAD_CELL)
set pad_count $::env(NTM_TAP_PADS)
if {[[ord::get_db] findMaster $pad_cell] eq "NULL"} {
  utl::error FLW 940 "No cell $pad_cell for the tap input pads"
}
set tap_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ntm_probe"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match tap_* [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend tap_pins $iterm
    }
  }
}
if {![llength $tap_pins]} {
  utl::error FLW 941 "No tap input pin on any probe"
}
set padded 0
foreach iterm $tap_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "[$iterm getName] has no net"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 943 "[$iterm getName] has no driving cell"
  }
  set location [lmap value [[$driver getInst] getLocation] { $block dbuToMicrons $value }]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set index 0} {$index < $pad_count} {incr index} {
    incr padded
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name tap_pad_$padded -net_name tap_pad_$padded
  }
}
utl::info FLW 944 "[llength $tap_pins] tap inputs, $padded pads of $pad_cell in front of their probe pins"
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
