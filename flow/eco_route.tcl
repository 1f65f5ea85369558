# Post-route repair of a level, fourth session (see flow/eco.tcl): the
# changed nets are routed on their new guides while every other net is
# held as it was, the rows are filled again, and the written database is
# checked for opens and for trunk nets off their rule.

# With no changed net, the route passes unchanged.
set in [open $::env(RESULTS_DIR)/5_4_eco.nets]
set changed [string trim [read $in]]
close $in
if {$changed eq ""} {
  file delete $::env(RESULTS_DIR)/5_5_eco_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: no changed net, 5_route.odb passes as 6_1_fill.odb"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_opens.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the trunks
# The route stage leaves every clock trunk's wire FIXED
# (flow/trunk_hold.tcl), which the router routes around and never rips up;
# as ordinary ROUTED wires, trials opened trunks with their rule on and,
# with the rule off, redrew 312 of 315 trunks at single width.

set changed_nets [dict create]
foreach name [split $changed "\n"] {
  dict set changed_nets $name 1
}

# new and resized cells (flow/eco.tcl), in 10 um bins
# A held wire on Metal1 or Metal2 over a new or moved cell can leave its
# pins no access (18 Metal2 shorts that the router could not mend in a
# trial), so a trunk with such wires over those cells is routed again
# instead, on its first guides. Cells that the legalizer held in place are
# left out, though their nets may have changed (a trunk's own leaf buffer
# whose output net the repair changed, say): a trunk routed again among the
# routed nets can join two of its pins on Metal2, which a pass on Metal4
# and Metal5 alone (flow/trunk_lift.tcl) does not take back off.
set in [open $::env(RESULTS_DIR)/5_4_eco.cells]
set moved [split [string trim [read $in]] "\n"]
close $in
set bin 10000
set margin 500
set cell_bins [dict create]
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 149 "eco: new or resized cell $name is not in the design"
  }
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $cell x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend cell_bins "$i $j" $cell
    }
  }
}

proc eco_over_cells {shapes cell_bins bin} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set boxes [list [lrange $shape 1 end]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getName] ni {Metal1 Metal2}} continue
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {![dict exists $cell_bins "$i $j"]} continue
          foreach cell [dict get $cell_bins "$i $j"] {
            lassign $cell u1 v1 u2 v2
            if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[eco_over_cells [eco_wire_shapes $wire] $cell_bins $bin]} {
    odb::dbWire_destroy $wire
    incr released
  }
}
utl::info FLW 65 "eco: $released trunk nets over the changed cells routed again"

# The router reads routed wire at each layer's default width, so each held
# trunk carries a patch over each double-width segment while it runs
# (flow/trunk_fixed.tcl); without them a forced repair left a Metal5
# spacing fault beside a trunk that only sign-off's routing check saw.
source flow/trunk_fixed.tcl
set patched {}
set patches 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} continue
  incr patches [trunk_add_patches $net]
  lappend patched [$net getName]
}
utl::info FLW 100 "eco: [llength $patched] FIXED trunk nets with $patches width and spacing patches"

set args ""
append_env_var args dbProcessNode -db_process_node 1
append_env_var args OR_SEED -or_seed 1
append_env_var args OR_K -or_k 1
append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1 {*}$args

set violations [drt::detailed_route_num_drvs]

# width and spacing patches off
foreach name $patched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 101 "eco: the held trunk $name lost its wire"
  }
  trunk_strip_patches $net
}

if {$violations > 0} {
  utl::error FLW 68 "eco: $violations routing violations left, see $::env(REPORTS_DIR)/5_eco_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

# trunks off Metal4/Metal5 beyond pin access, routed again on those layers
source flow/trunk_lift.tcl

# Antennas are repaired on the rerouted level in sessions of their own
# (flow/route_antennas.tcl), ahead of the fill (flow/eco_fill.tcl). In this
# session repair_antennas put a diode on the top's clk trunk and took up its
# FIXED wire, which the router did not route again (FLW-0101); and with no
# repair, the top's reroute in the clean-checkout build of 9925215 left
# u_peak_return/far_data[5] at a Metal3 ratio of 369.79, which sign-off's
# antenna check failed.
write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
