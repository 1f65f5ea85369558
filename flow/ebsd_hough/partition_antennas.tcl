# The partition's abstract has no antenna values, so the router and
# check_antennas miss the gates behind its pins. Each partition input, and
# each gate that a partition output drives, gets a diode beside it.
# Clock pins are included. Each hangs on a buffered trunk of about 0.5 pF,
# and its diode's 1.1 fF moved the clock arrival by 0.3 ps.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

# diode sites
set sites {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "hough_part"} continue
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      # just outside the block edge nearest the pin
      set edges [list \
        [expr {[$box yMax] - $y}] [list [expr {$x - $diode_width / 2}] [$box yMax]] \
        [expr {$y - [$box yMin]}] [list [expr {$x - $diode_width / 2}] [expr {[$box yMin] - $diode_height}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $diode_width}] [expr {$y - $diode_height / 2}]] \
        [expr {[$box xMax] - $x}] [list [$box xMax] [expr {$y - $diode_height / 2}]]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      lappend sites [list $net {*}$nearest $x $y]
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      if {[[[$sink getInst] getMaster] getName] eq "hough_part"} continue
      lassign [$sink getAvgXY] found sink_x sink_y
      lappend sites [list $net [expr {$sink_x - $diode_width / 2}] [expr {$sink_y - $diode_height / 2}] $sink_x $sink_y]
    }
  }
}

# A net driven by a clock port has no driver diffusion in the block, so its
# whole wire counts against the gates that it reaches: the top's clk net,
# routed on Metal5 from the port to the root buffer, read a ratio of 284.9
# against 200 in the clean-checkout build of commit cf18270. Each gate on
# such a net gets a diode too.
foreach port {clk reg_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    if {[[[$sink getInst] getMaster] getName] eq "hough_part"} continue
    lassign [$sink getAvgXY] found sink_x sink_y
    lappend sites [list $net [expr {$sink_x - $diode_width / 2}] [expr {$sink_y - $diode_height / 2}] $sink_x $sink_y]
  }
}

# diodes
set diodes {}
set index 0
foreach site $sites {
  lassign $site net x y
  set inst [odb::dbInst_create $block $diode partition_antenna_$index]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend diodes $inst
  incr index
}
global_connect

detailed_placement
check_placement -verbose

# distance from each diode to its pin
set farthest 0
foreach inst $diodes site $sites {
  lassign $site net x y pin_x pin_y
  lassign [[$inst findITerm A] getAvgXY] found diode_x diode_y
  set farthest [expr {max($farthest, abs($diode_x - $pin_x) + abs($diode_y - $pin_y))}]
}
utl::report "partition antennas: [llength $diodes] diodes, farthest [ord::dbu_to_microns $farthest] um from its pin"
