# After the repairs of global routing: a diode beside every gate of an
# input pin's net that has none (flow/hough_part/input_diodes.tcl). On the
# clean-checkout build of commit 0d4ad7b a hold delay cell that this
# stage's repair put just inside u_part2's cfg_data[2] had no diode of its
# own, and the strict antenna deck read 235.4 against 220 at Metal4 on the
# top's net into that pin. The new diodes and their nets are routed again
# in an incremental global route.
source flow/hough_part/input_diodes.tcl
set block [ord::get_db_block]
set sites [input_diode_sites $block]
if {[llength $sites] == 0} {
  utl::report "input antennas after repair: every gate on an input pin's net has a diode beside it"
} else {
  global_route -start_incremental
  set diodes [input_diodes_add $block $sites input_repair_antenna_]
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_input_diodes.rpt
  input_diodes_report "input antennas after repair" $diodes $sites
}
