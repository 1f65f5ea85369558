# clock gates held
# The tree builder clones a clock gate whose loads lie far apart and hangs
# each clone on the macro tree as one more sink, balanced with delay
# buffers. In the top's seventh clean-checkout build the sorter gate's
# clone took the partitions' clock pins 0.45 ns apart once routed. Each
# gate is moved to the centre of its loads, as the builder moves the gates
# it keeps, and held FIRM, which the builder neither clones nor moves.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  $inst setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
utl::info FLW 124 "[llength $held] clock gates moved to the centre of their loads and held FIRM"
