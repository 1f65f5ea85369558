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
# The repairs after this step can put a delay cell in front of such a gate;
# flow/hough_part/post_global_route.tcl and flow/eco.tcl give it a diode.
source flow/hough_part/input_diodes.tcl
set block [ord::get_db_block]
set sites [input_diode_sites $block]
set diodes [input_diodes_add $block $sites input_antenna_]
global_connect

detailed_placement
check_placement -verbose
input_diodes_report "input antennas" $diodes $sites
