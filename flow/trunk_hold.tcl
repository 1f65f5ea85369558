# trunks held through the route
# The router rewrites routed nets wherever it mends a violation, and in a
# trial it took 2,173 um of the trunks routed ahead of it down to Metal2
# and Metal3. Each trunk is therefore special while the other nets are
# routed, its wire detached and drawn again as fixed special wire, which
# the router leaves alone. The router stops on the guides of a special net
# (DRT-0218), so those are cleared, and it crashed writing access points
# for the pins of special nets, so the access points are found here, with
# every net still ordinary, and the route reads them (-no_pin_access).
# The router wired the held nets of the clk port and of a clock gate's
# output all the same, so nets with a port or driven by a clock gate stay
# ordinary. flow/trunk_release.tcl gives the wires back after the route.
pin_access
source flow/eco_opens.tcl
set block [ord::get_db_block]
set ::trunks_held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  if {[llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 49 "clock trunk [$net getName] has no wire before the route"
  }
  set swire [odb::dbSWire_create $net FIXED]
  foreach shape [eco_wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    lassign $shape kind layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend ::trunks_held $net $wire
}
utl::info FLW 50 "[expr {[llength $::trunks_held] / 2}] clock trunk nets held through the route"
