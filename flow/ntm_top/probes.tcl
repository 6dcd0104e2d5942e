source $::env(NTM_ROOT)/flow/common/floorplan_util.tcl
source $::env(NTM_ROOT)/flow/ntm_top/strip.tcl

set block [ord::get_db_block]
set plan [strip_plan]

# PROBE ORDER
# Probe n is the one whose tap_req_valid pin is on port tap_req_valid[n], whatever its instance name.
set probes [macros_of ntm_probe]
if {[llength $probes] != 8} {
  utl::error FLW 946 "Expected eight ntm_probe instances, found [llength $probes]"
}
set ordered {}
foreach inst $probes {
  set net [[$inst findITerm tap_req_valid] getNet]
  set index ""
  foreach bterm [$net getBTerms] {
    regexp {^tap_req_valid\[([0-7])\]$} [$bterm getName] -> index
  }
  if {$index eq ""} {
    utl::error FLW 947 "[$inst getName] has its tap_req_valid on no tap_req_valid port"
  }
  lappend ordered [list $index $inst]
}
set ordered [lsort -integer -index 0 $ordered]
if {[lsort -unique [lmap entry $ordered { lindex $entry 0 }]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 948 "The probes do not take one tap port index each"
}

# PLACEMENT
# One row, all R0, so that every probe keeps its pins on its north and south edges. The channels
# between probes keep rows 2.8 um wide between the halos, for the lane repeaters.
set y [dict get $plan band]
foreach entry $ordered x [dict get $plan origins] {
  lassign $entry index inst
  place_block $inst $x $y R0
  utl::info FLW 949 "P$index [$inst getName] at ([format %.3f $x], [format %.3f $y]) R0"
}

# SOUTH EDGE ROW
# The lowest row's VSS rail lies on the die's edge, where pdngen drops the vias to the M5 straps, so
# that rail and every cell on it were cut off from VSS (run t7). The row goes before the tap cells.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# TOP LOGIC FENCE
# Global placement keeps the top's own cells in the top region, with the band segments above and
# below it, so that its registers form one compact clock tree and the long wires run between probe
# pins and top registers. Port buffers and repeaters come later and go to the bands as well.
set fence [odb::dbRegion_create $block top_logic]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [$block micronsToDbu [expr {[dict get $plan region_west] + $::env(MACRO_ROWS_HALO_X)}]] 0 \
  [$block micronsToDbu [expr {[dict get $plan region_east] - $::env(MACRO_ROWS_HALO_X)}]] \
  [$block micronsToDbu [dict get $plan die_height]]
set group [odb::dbGroup_create $fence top_logic]
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 954 "$members cells fenced into the top region"
