# clock trunks first
# The detailed router weighs every layer alike, so trunk nets left their
# Metal4/Metal5 guides for Metal2 and Metal3 wherever that was as short,
# even on an empty board. The trunks are routed here, alone and on Metal4
# and Metal5 with stacked vias down to their pins, and the route stage
# then routes the other nets around them in a session of its own, since
# the router keeps its via access layer from one call to the next.
# The guides are those that global routing wrote to its file.
read_guides $::env(RESULTS_DIR)/route.guide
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

# Global routing keeps the clock layers only for a clock net with no
# register clock pin among its loads, and a partition's clock pin and a
# clock gate's clock pin count as such: at the top, the nets into the
# partitions got Metal2 and Metal3 guides over hundreds of um, and the
# detailed router follows guides. For a trunk with such runs (a Metal2 or
# Metal3 box longer than it is wide), every Metal2 and Metal3 box outside
# the global-routing cells of its pins is lifted to the layer of the same
# direction two above (Metal4, Metal5), and each of its pin cells gets a
# stack up to Metal4, so that its guides read as a clock net's do.
set tech [[ord::get_db] getTech]
set lift [dict create Metal2 [$tech findLayer Metal4] Metal3 [$tech findLayer Metal5]]
set stack [list [$tech findLayer Metal2] [$tech findLayer Metal3] [$tech findLayer Metal4]]
set lifted 0
set lifted_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set guides [$net getGuides]
  set runs 0
  set step 0
  foreach guide $guides {
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    if {$step == 0 || min($dx, $dy) < $step} {
      set step [expr {min($dx, $dy)}]
    }
    if {[dict exists $lift [[$guide getLayer] getName]] && max($dx, $dy) > min($dx, $dy)} {
      incr runs
    }
  }
  if {$runs == 0} continue
  # global-routing cells of the pins: Metal1 guide boxes, and the cells
  # under the pins of macros, partitions and ports
  set cells [dict create]
  foreach guide $guides {
    if {[[$guide getLayer] getName] eq "Metal1"} {
      set box [$guide getBox]
      dict set cells "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]" 1
    }
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isCore]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend points [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach {x y} $points {
    dict set cells "[expr {$x / $step}] [expr {$y / $step}]" 1
  }
  foreach guide $guides {
    set name [[$guide getLayer] getName]
    if {![dict exists $lift $name]} continue
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    if {max($dx, $dy) == min($dx, $dy) && [dict exists $cells "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]"]} continue
    set layer [dict get $lift $name]
    odb::dbGuide_create $net $layer $layer [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr lifted
  }
  dict for {cell -} $cells {
    lassign $cell i j
    set rect [odb::Rect x [expr {$i * $step}] [expr {$j * $step}] [expr {($i + 1) * $step}] [expr {($j + 1) * $step}]]
    foreach layer $stack {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  incr lifted_nets
}
utl::info FLW 86 "$lifted guide runs of $lifted_nets clock trunk nets lifted from Metal2/Metal3 to Metal4/Metal5"

set_routing_layers -signal Metal4-Metal5
set violations $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
detailed_route -via_access_layer Metal4 -droute_end_iter 20 -output_drc $violations -verbose 1
if {[file size $violations] > 0} {
  utl::error FLW 48 "clock trunk routing left violations, see $violations"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
read_guides $::env(RESULTS_DIR)/route.guide
