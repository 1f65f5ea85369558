# trunks after the route
# The router cannot mend a short between a FIXED trunk and another net
# beside it (5 sites, 10 shorts, in the partition's trial: a trunk's own
# Metal2 run from its driver to a leaf buffer in the next row, over a
# flop's pin). Retyped ROUTED and mended in place, one of five such trunks
# came out of the router open, as rerouting kept NDR nets has done before;
# so the trunks named in a violation lose their whole wire and are routed
# again from their guides as ordinary nets, then FIXED again and listed.
# The clock trunk check judges their layers. Every other held trunk must
# come out of the route as it was drawn (same shapes, FIXED, one piece with
# its pins), else the stage fails.
set block [ord::get_db_block]

proc trunk_violation_nets {report} {
  set names {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $::trunks_held $name]} {
        lappend names $name
      }
    }
  }
  close $in
  return [lsort -unique $names]
}

set ::trunks_rerouted {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {[drt::detailed_route_num_drvs] > 0} {incr round} {
  if {$round > 2} {
    utl::error FLW 59 "[drt::detailed_route_num_drvs] router violations left after the clock trunks beside them were routed again"
  }
  set names [trunk_violation_nets $report]
  utl::info FLW 54 "round $round: [drt::detailed_route_num_drvs] router violations, [llength $names] clock trunk nets in them: $names"
  foreach name $names {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict unset ::trunks_held $name
    lappend ::trunks_rerouted $name
  }
  set report $::env(REPORTS_DIR)/5_route_trunks_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
}
foreach name $::trunks_rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [eco_net_pieces $net] > 1} {
    utl::error FLW 84 "clock trunk $name is open after it was routed again"
  }
  trunk_wire_retype $net FIXED
}
utl::info FLW 85 "[llength $::trunks_rerouted] clock trunk nets routed again and FIXED: $::trunks_rerouted"

set changed 0
dict for {name shapes} $::trunks_held {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::warn FLW 51 "clock trunk $name lost its wire in the route"
    incr changed
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    utl::warn FLW 57 "clock trunk $name is no longer FIXED after the route"
    incr changed
  } elseif {[lsort [eco_wire_shapes $wire]] ne $shapes} {
    utl::warn FLW 58 "clock trunk $name was changed by the route"
    incr changed
  } elseif {[eco_net_pieces $net] > 1} {
    utl::warn FLW 55 "clock trunk $name is open after the route"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 52 "$changed of [dict size $::trunks_held] clock trunk nets not as drawn after the route"
}
utl::info FLW 53 "[dict size $::trunks_held] clock trunk nets as drawn after the route, [llength $::trunks_rerouted] routed again"

# antennas
# The stock repair after the route is left out (SKIP_ANTENNA_REPAIR_POST_DRT):
# a diode on a trunk net would need its FIXED wire taken up. Antennas are
# repaired after global routing, and sign-off's antenna check judges what
# is left.
