# trunk rule
# Nets whose every load is a tree buffer, a clock gate or a partition's
# clock pin lie above the leaf buffers. They take double width and
# spacing, and are routed on Metal4 and Metal5 alone (flow/trunk_route.tcl).
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk \
    -width {Metal1:Metal3 *1 Metal4:Metal5 *2} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2}
}
set block [ord::get_db_block]
set trunk 0
set nets {}
foreach port {clk reg_clk} {
  set term [$block findBTerm $port]
  if {$term ne "NULL"} {
    lappend nets [$term getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "hough_part"} continue
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
      set leaf 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
utl::info FLW 40 "clock trunk rule on $trunk nets"
