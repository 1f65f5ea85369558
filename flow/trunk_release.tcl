# router violations
# A held trunk drawn as separate special boxes shows spacing faults
# between its own boxes at each jog, which its routed wire does not have
# (153 in the partition's trial). Those are set apart. The router also
# routes each held trunk again, and that wire is dropped. Shorts between a
# held trunk and another net (11 in the first full build) are mended by a
# further pass with the trunks ordinary again.
set held_names [dict create]
foreach {net wire} $::trunks_held {
  dict set held_names [$net getName] 1
}
set own 0
set other 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set names [regexp -all -inline {net:(\S+)} $sources]
  if {[llength $names] == 2 && [dict exists $held_names [lindex $names 1]]} {
    incr own
  } else {
    incr other
  }
}
close $report
utl::info FLW 53 "router violations: $own within a held trunk's own boxes, $other others"

# trunks back
foreach {net wire} $::trunks_held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::warn FLW 51 "the router wired the held clock trunk [$net getName], and that wire is dropped"
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  if {[eco_net_pieces $net] > 1} {
    utl::error FLW 55 "clock trunk [$net getName] is open after the route"
  }
}
utl::info FLW 52 "[expr {[llength $::trunks_held] / 2}] clock trunk nets given back their wires"
read_guides $::env(RESULTS_DIR)/route.guide

# violations beside the trunks
set rerouted 0
if {$other > 0} {
  pin_access
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -droute_end_iter 12 -verbose 1 -no_pin_access
  set rerouted 1
}

# antennas
# The stock repair after the route is left out (SKIP_ANTENNA_REPAIR_POST_DRT).
# In a trial the router wired a held trunk (clk) during it, and in the
# first full build the router found 34 trunk nets broken (DRT-0206) after
# its diodes. Antennas are repaired after global
# routing, and sign-off's antenna check judges what is left.
if {$rerouted && [drt::detailed_route_num_drvs] > 0} {
  utl::error FLW 54 "the route left [drt::detailed_route_num_drvs] violations after the trunks were given back"
}
