# Runs in openroad -gui with an offscreen display, because only the GUI fills its heat maps
# The GUI does not end on an error, so every step runs under catch and an error ends the session with 1
if {[catch {
  read_db $::env(NTM_CONGESTION_ODB)
  source $::env(NTM_ROOT)/flow/ntm_top/fastroute.tcl

  # The router's usage lives only in the session that routed, so the stage's database is routed
  # again with the flow's layers and adjustments
  global_route -congestion_iterations $::env(NTM_CONGESTION_ITERATIONS) -allow_congestion -verbose
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $::env(NTM_CONGESTION_CSV)
  source $::env(NTM_ROOT)/flow/ntm_top/global_route_post.tcl

  # Probe outlines, for orientation in the picture
  set stream [open $::env(NTM_CONGESTION_CSV).outlines w]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { $block dbuToMicrons $value }] ,]
    }
  }
  close $stream
} message]} {
  puts stderr "congestion_map: $message"
  exit 1
}
exit
