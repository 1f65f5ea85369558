# A diode beside each gate that a partition input drives.
#
# The partition's input pins are on Metal4 on the north edge. The top puts
# a diode beside each partition input pin, but that diode reaches the pin
# from the top's side and joins the partition's wire only on Metal4, so a
# deck that counts a diode only where it joins below the violating layer
# does not count it for Metal4. On the clean-checkout build of commit
# e3f3539 that deck found two partition inputs over a Metal4 ratio of 220
# (u_part0 cfg_data[20] 238.8 and grp_data[27] 245.0, at the hold cells
# just inside the pins), where the top's Metal4 run to the pin and the
# partition's own add up. A diode beside the gate inside the partition is
# joined to it on the lowest layers, so it counts on every layer above.
# The clock port is left out: its net is a clock trunk on Metal4/Metal5.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

set sites {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT"} continue
  if {[$term getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} continue
  if {[$term getName] in {clk reg_clk}} continue
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    if {[[[$sink getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$sink getAvgXY] found sink_x sink_y
    lappend sites [list $net [expr {$sink_x - $diode_width / 2}] [expr {$sink_y - $diode_height / 2}] $sink_x $sink_y]
  }
}

set diodes {}
set index 0
foreach site $sites {
  lassign $site net x y
  set inst [odb::dbInst_create $block $diode input_antenna_$index]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend diodes $inst
  incr index
}
global_connect

detailed_placement
check_placement -verbose

set farthest 0
foreach inst $diodes site $sites {
  lassign $site net x y pin_x pin_y
  lassign [[$inst findITerm A] getAvgXY] found diode_x diode_y
  set farthest [expr {max($farthest, abs($diode_x - $pin_x) + abs($diode_y - $pin_y))}]
}
utl::report "input antennas: [llength $diodes] diodes, farthest [ord::dbu_to_microns $farthest] um from its gate"
