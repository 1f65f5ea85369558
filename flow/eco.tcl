# Post-route repair of a level, in four sessions:
#   flow/eco_extract.tcl  extracts the routed level at sign-off's RC corners
#   flow/eco_check.tcl    counts the misses in each sign-off mode
#   flow/eco.tcl          repairs the slew, capacitance and timing misses
#                         that global routing's estimate let through, on
#                         those parasitics; the changed nets lose their
#                         wires and get new guides
#   flow/eco_route.tcl    routes the changed nets with the clock trunks
#                         held, fills the rows again and checks the
#                         written database for opens (flow/eco_opens.tcl)
# A route with nothing to repair passes unchanged.
#
# Routing every net again from fresh guides gave a different route with
# new misses (partition: slew up to 1.86 ns in u_conv_engine). Extraction
# rewrites the wires in the database, and the detailed router then refuses
# the pin-access jogs of the kept nets on the SRAM pins (DRT-1010,
# non-orthogonal wire), so the parasitics come from a session of their own
# (run record "Post-route repair").

# Margins under the limits, on extracted wires; the second route moves
# them a little.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.03
set eco_hold_margin 0.05

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics: the nets that the repair makes or changes have no extracted
# wires, and without an estimate the resizer judges them on wire-load
# models (EST-0027), which left a buffer of the smallest size driving a
# 560 um net at 1.48 ns of slew. The placement estimate is set first, so
# that the resizer re-estimates each net that it changes, and the
# extracted parasitics are then read over it for every routed net.
estimate_parasitics -placement

# parasitics from flow/eco_extract.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef

proc eco_report {when} {
  puts "eco: $when"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

eco_report "first route, extracted"

# A route that no sign-off mode finds short of a slew, capacitance, setup
# or hold limit (flow/eco_check.tcl) passes unchanged: each pass of the
# detailed router over a routed level risks the kept nets (run record
# "Post-route repair").
set misses 0
foreach mode {func shift} {
  set in [open $::env(RESULTS_DIR)/5_4_eco_$mode.misses]
  incr misses [string trim [read $in]]
  close $in
}
# ECO_HOLD_MARGIN (ns) forces a repair with that hold margin, to try the
# second route on a level that passes. Builds leave it unset.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
  utl::info FLW 69 "eco: repair forced, hold margin $eco_hold_margin ns"
  incr misses
}
if {$misses == 0} {
  utl::info FLW 66 "eco: no slew, capacitance, setup or hold miss in either mode; the route passes unchanged"
  set out [open $::env(RESULTS_DIR)/5_4_eco.nets w]
  close $out
  exit
}

# Nets that still miss after repair_design: a buffer beside the driver
# takes the routed wire. repair_design judges its own fixes on estimated
# wires, and a net whose route runs well beyond its Steiner length (an
# o21ai_1 with 81 fF of routed wire to loads 224 um away) passes there.
proc eco_violating_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    lappend nets [get_full_name $net]
  }
  return [lsort -unique $nets]
}

proc eco_buffer_net {block name} {
  # OpenSTA gives a bus bit's net as far_data[146], the database keeps the
  # brackets escaped
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 110 "eco: net $name over a limit not found in the database"
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0] == 0} continue
    if {[$iterm isOutputSignal]} {
      set driver [lrange $xy 1 2]
    } else {
      lappend loads [lrange $xy 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $xy
    } else {
      lappend loads $xy
    }
  }
  if {$driver eq {} || $loads eq {}} {
    utl::warn FLW 62 "eco: net $name has no driver or no load placed, left alone"
    return 0
  }
  set cx 0.0
  set cy 0.0
  foreach xy $loads {
    set cx [expr {$cx + [lindex $xy 0]}]
    set cy [expr {$cy + [lindex $xy 1]}]
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  # a tenth of the way from the driver to the loads
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([lindex $driver 0] + 0.1 * ($cx - [lindex $driver 0])) / $dbu}]
  set y [expr {([lindex $driver 1] + 0.1 * ($cy - [lindex $driver 1])) / $dbu}]
  # without names the command stops on a segmentation fault
  insert_buffer -net [get_nets [list $name]] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name eco_buf -net_name eco_net
  utl::info FLW 63 "eco: buffer at ([format %.1f $x], [format %.1f $y]) on $name"
  return 1
}

# pins and places of every signal net, to find those the repair changes
proc eco_net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc eco_unguided {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0} {
      incr count
    }
  }
  return $count
}

set before [eco_net_state $block]
set unguided_before [eco_unguided $block]

# cells and their masters before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted wires
set insts_before [llength [$block getInsts]]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
# repair_design sizes its new buffers on estimated wires, and nothing
# resizes them after the second route: a fanout split of a reset net came
# out of it with a sg13g2_buf_1 driving four antenna diodes and loads
# 560 um away at 1.48 ns of slew (1.34 ns on placement estimates). Its
# buffers take the drive of this repair's own buffer, sg13g2_buf_4.
set sized {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  if {[regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
    replace_cell [get_cells [list [$inst getName]]] sg13g2_buf_4
    lappend sized [$inst getName]
  }
}
if {[llength $sized] > 0} {
  utl::info FLW 126 "eco: [llength $sized] buffers of repair_design sized to sg13g2_buf_4: [join $sized {, }]"
}
foreach name [eco_violating_nets] {
  eco_buffer_net $block $name
}
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# hold margin at the core clock's output ports (flow/eco_check.tcl): a
# delay cell between the port's driver and the port, beside the driver
source flow/eco_ports.tcl
set port_margin [eco_port_hold_margin]
if {$port_margin > 0} {
  set dbu [$block getDbUnitsPerMicron]
  foreach port [eco_port_hold_ports] {
    set slack [eco_port_hold_slack $port]
    for {set k 0} {$slack < $port_margin && $k < 3} {incr k} {
      # the database keeps a bus bit's brackets escaped, as get_nets reads them
      set db_net [[$block findBTerm [get_full_name $port]] getNet]
      set net [get_nets [$db_net getName]]
      set driver ""
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        utl::error FLW 119 "eco: output port [get_full_name $port] has no driving cell"
      }
      lassign [$driver getAvgXY] found x y
      insert_buffer -net $net -buffer_cell sg13g2_dlygate4sd1_1 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_port_hold -net_name eco_port_net
      set before_slack $slack
      set slack [eco_port_hold_slack $port]
      utl::info FLW 120 "eco: delay cell before [get_full_name $port], hold slack [format %.3f $before_slack] to [format %.3f $slack] ns"
    }
    if {$slack < $port_margin} {
      utl::error FLW 121 "eco: output port [get_full_name $port] holds [format %.3f $slack] ns, under its margin of $port_margin ns"
    }
  }
}
# a diode beside each gate that the repair put on a partition input pin's
# net (flow/hough_part/input_diodes.tcl); it is legalized with the new cells
if {$::env(DESIGN_NAME) eq "hough_part"} {
  source flow/hough_part/input_diodes.tcl
  set input_sites [input_diode_sites $block]
  set input_diodes [input_diodes_add $block $input_sites eco_input_antenna_]
  global_connect
  utl::info FLW 132 "eco: [llength $input_diodes] diodes beside gates on input pins' nets"
}
utl::info FLW 60 "eco: [expr {[llength [$block getInsts]] - $insts_before}] cells added"
eco_report "repaired, before legalizing"

# Only new and resized cells move; the others are locked while the rows
# are legalized, so that no clock net changes.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New and resized cells, the only ones that the legalizer moved, listed for
# the second session
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $name
  }
}
utl::info FLW 148 "eco: [llength $moved] new or resized cells"
set out [open $::env(RESULTS_DIR)/5_4_eco.cells w]
puts $out [join $moved "\n"]
close $out

# Changed nets lose their wires and are listed for the second session.
set after [eco_net_state $block]
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
utl::info FLW 61 "eco: [llength $changed] nets changed"
set out [open $::env(RESULTS_DIR)/5_4_eco.nets w]
puts $out [join $changed "\n"]
close $out

# Global routing passes over nets that still have wires, so it guides the
# changed nets alone; the kept nets keep their first guides. Without those
# the detailed router reads their pin-access jogs as wires and refuses them
# (DRT-1010, non-orthogonal wire). The level's own global-route hook is not
# read here: the top's places the partition-edge antenna diodes, which the
# routed level already has.
source flow/global_route.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided_after [eco_unguided $block]
utl::info FLW 64 "eco: signal nets without guides: $unguided_before before, $unguided_after after"
if {$unguided_after > $unguided_before} {
  error "eco: global routing took the guides of kept nets"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
