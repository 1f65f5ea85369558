# Route stage, third session: antenna repair on the routed level. The stock
# repair after the route is off (SKIP_ANTENNA_REPAIR_POST_DRT): in the route
# session the router routed the held trunks again after it. Here, in a
# session of its own, diodes go on the nets over an antenna rule and the
# router routes the changed nets, with the clock trunks FIXED and carrying
# their width and spacing patches (flow/trunk_fixed.tcl).
# Without this, the clean-checkout partition route left 3 nets over the
# Metal4 ratio (up to 283 against 200), which sign-off's antenna check failed.
# The router leaves a FIXED wire as it is and does not join a new pin to
# it: a diode put on a held trunk stayed unconnected in a trial on the
# partition's route. A trunk over an antenna rule therefore loses its wire
# after its diode is placed and is routed again with it as an ordinary net,
# then checked whole and FIXED, as flow/trunk_reroute.tcl does; every other
# trunk must come out unchanged and whole.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(ANTENNA_STAGE)] ? $::env(ANTENNA_STAGE) : "5_2_route"}]
set sdc [expr {[info exists ::env(ANTENNA_SDC)] ? $::env(ANTENNA_SDC) : "5_1_grt.sdc"}]
load_design $stage.odb $sdc
source flow/eco_opens.tcl
source flow/trunk_fixed.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)
# round of the repair (flow/common.mk runs up to three sessions)
set round [expr {[info exists ::env(ANTENNA_ROUND)] ? $::env(ANTENNA_ROUND) : 1}]
set tag ${stage}_antennas_$round

set nets [check_antennas -report_file $::env(REPORTS_DIR)/${tag}_before.log]
utl::info FLW 103 "$nets nets over an antenna rule after the route"
if {$nets > 0} {
  # nets named in the report
  set violators {}
  set in [open $::env(REPORTS_DIR)/${tag}_before.log]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend violators $name
    }
  }
  close $in
  if {[llength [lsort -unique $violators]] != $nets} {
    utl::error FLW 114 "[llength [lsort -unique $violators]] nets named in ${tag}_before.log, $nets counted"
  }
  set held {}
  set released {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 104 "clock trunk [$net getName] has no wire before the antenna repair"
    }
    if {[$net getName] in $violators} {
      lappend released [$net getName]
      continue
    }
    lappend held [$net getName] [llength [$net getITerms]]
  }
  repair_antennas

  # The patches go on after the repair: the repair counts them as the
  # trunk's metal, and in a trial put a diode on a trunk that the spacing
  # patches had taken over a ratio. A held trunk that got a diode all the
  # same is routed again with it, as a violator is.
  set trunks {}
  foreach {name pins} $held {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] != $pins} {
      lappend released $name
      continue
    }
    set shapes [lsort [eco_wire_shapes [$net getWire]]]
    trunk_add_patches $net
    lappend trunks $name $shapes
  }
  # the repair may already have taken up a violator's wire (a segmentation
  # fault in dbWire_destroy on the top of a trial with diodes beside the
  # partition's input gates)
  foreach name $released {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 115 "[llength $released] clock trunk nets over an antenna rule to be routed again with their diodes: $released"
  detailed_route -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt -droute_end_iter 10 -verbose 1
  set left [drt::detailed_route_num_drvs]
  if {$left > 0} {
    utl::error FLW 105 "$left router violations after the antenna repair, see $::env(REPORTS_DIR)/${tag}_drc.rpt"
  }
  foreach {name shapes} $trunks {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 106 "clock trunk $name lost its wire in the antenna repair"
    }
    trunk_strip_patches $net
    if {[lsort [eco_wire_shapes [$net getWire]]] ne $shapes} {
      utl::error FLW 107 "clock trunk $name changed in the antenna repair"
    }
    if {[eco_net_pieces $net] > 1} {
      utl::error FLW 116 "clock trunk $name is open after the antenna repair"
    }
  }
  foreach name $released {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [eco_net_pieces $net] > 1} {
      utl::error FLW 117 "clock trunk $name is open after it was routed again with its diode"
    }
    trunk_wire_retype $net FIXED
  }
  set nets [check_antennas -report_file $::env(REPORTS_DIR)/${tag}_after.log]
  utl::info FLW 108 "$nets nets over an antenna rule after the repair"
  if {![design_is_routed -verbose]} {
    utl::error FLW 109 "unrouted nets after the antenna repair"
  }
  write_db $::env(RESULTS_DIR)/$stage.odb
}
# nets left for the next round
set out [open $::env(RESULTS_DIR)/${stage}_antennas.left w]
puts $out $nets
close $out
