# The four accumulator banks stand in one column on the west side of the
# core, south to north: bank 0 flipped, a channel, bank 1, a gap, bank 2
# flipped, a channel, bank 3. Each channel faces the pin edges of two banks
# and holds their read registers, forwarding and adders.
#
# Banks 1 and 2 face each other with their north edges. The memory's layout
# takes its NWell to that edge and its Metal2 to 0.03 um of it, so abutted
# banks break the kit's NW.b (0.62 um) and M2.b (0.21 um). The gap between
# them is one row height, which is wider than both rules and, inside the
# macros' row halo, holds no row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# banks by index
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 1 "macro [$inst getName] is not an accumulator bank"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 2 "expected banks 0 to 3, found [dict keys $banks]"
}

# column
set master [[dict get $banks 0] getMaster]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set bank_gap $row_height
set channel [expr {($core_top - $core_bottom - 4 * $bank_height - $bank_gap) / 2.0}]
set channel [expr {floor($channel / $row_height) * $row_height}]
set rows {0 MX 1 R0 2 MX 3 R0}
set y $core_bottom
foreach {index orientation} $rows {
  place_macro -macro_name [[dict get $banks $index] getName] \
    -location [list $core_left $y] -orientation $orientation
  set y [expr {$y + $bank_height}]
  if {$index == 0 || $index == 2} {
    set y [expr {$y + $channel}]
  } elseif {$index == 1} {
    set y [expr {$y + $bank_gap}]
  }
}
if {$y > $core_top} {
  utl::error FLW 140 "the bank column ends at $y um, above the core's top at $core_top um"
}
