# clock trunks first
# The detailed router weighs every layer alike, so trunk nets left their
# Metal4/Metal5 guides for Metal2 and Metal3 wherever that was as short,
# even on an empty board. The trunks are routed here, alone and on Metal4
# and Metal5 with stacked vias down to their pins, and the route stage
# then routes the other nets around them in a session of its own, since
# the router keeps its via access layer from one call to the next.
set block [ord::get_db_block]
set trunks 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunks
  } elseif {![$net isSpecial]} {
    $net clearGuides
  }
}
utl::info FLW 47 "routing $trunks clock trunk nets on Metal4 and Metal5"

set_routing_layers -signal Metal4-Metal5
set violations $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
detailed_route -via_access_layer Metal4 -droute_end_iter 20 -output_drc $violations -verbose 1
if {[file size $violations] > 0} {
  utl::error FLW 48 "clock trunk routing left violations, see $violations"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
read_guides $::env(RESULTS_DIR)/route.guide
