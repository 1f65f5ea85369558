# Clock trunks that the post-route repair routed again (flow/eco_route.tcl)
# with wire below Metal4 beyond pin access are routed once more on Metal4
# and Metal5 alone, with stacked vias down to their pins, as the route
# stage routes every trunk (flow/trunk_route.tcl). In the thirteenth
# clean-checkout build the top's repair routed four trunks again as
# ordinary nets, and one, clknet_6_11__leaf_clk_regs, left its leaf
# buffer's pin on an 8.4 um Metal3 run, which the clock trunk check
# (scripts/clock_trunk_report.py, pin access within 3.78 um of a pin)
# failed.

# trunk nets with a Metal1 to Metal3 shape farther than REACH (dbu) from
# every pin of the net
proc trunk_stray_nets {block reach} {
  set lowest [[[ord::get_db] getTech] findLayer Metal4]
  set stray {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} continue
      lassign $shape kind layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] >= [$lowest getRoutingLevel]} continue
      set near 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 - $reach && $y1 >= $by1 - $reach && $x2 <= $bx2 + $reach && $y2 <= $by2 + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend stray [$net getName]
        set dbu [$block getDbUnitsPerMicron]
        utl::info FLW 141 "eco: [$net getName] has [$layer getName] wire from\
          ([expr {double($x1) / $dbu}], [expr {double($y1) / $dbu}]) to ([expr {double($x2) / $dbu}], [expr {double($y2) / $dbu}]) um\
          beyond pin access"
        break
      }
    }
  }
  return $stray
}

set lift_reach [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set lifted [trunk_stray_nets $block $lift_reach]
if {[llength $lifted] == 0} {
  utl::info FLW 135 "eco: every clock trunk keeps below Metal4 to pin access"
} else {
  utl::info FLW 135 "eco: [llength $lifted] clock trunks with wire below Metal4 beyond pin access, routed again on Metal4 and Metal5: $lifted"
  foreach name $lifted {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  # the held trunks carry their width and spacing patches while the router runs
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] ne "FIXED"} continue
    trunk_add_patches $net
    lappend held [$net getName]
  }
  set_routing_layers -signal Metal4-Metal5
  detailed_route -via_access_layer Metal4 -droute_end_iter 10 \
    -output_drc $::env(REPORTS_DIR)/5_eco_trunk_lift_drc.rpt -verbose 1
  set lift_violations [drt::detailed_route_num_drvs]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  foreach name $held {
    trunk_strip_patches [$block findNet $name]
  }
  if {$lift_violations > 0} {
    utl::error FLW 136 "eco: $lift_violations routing violations after the trunks were routed again on Metal4 and Metal5, see $::env(REPORTS_DIR)/5_eco_trunk_lift_drc.rpt"
  }
  foreach name $lifted {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [eco_net_pieces $net] > 1} {
      utl::error FLW 137 "eco: clock trunk $name is open after it was routed again on Metal4 and Metal5"
    }
    trunk_wire_retype $net FIXED
  }
  set left [trunk_stray_nets $block $lift_reach]
  if {[llength $left]} {
    # kept for a look at the trunks that failed
    write_db $::env(RESULTS_DIR)/5_5_eco_trunk_lift_failed.odb
    utl::error FLW 138 "eco: clock trunks still below Metal4 beyond pin access: $left"
  }
}
