# Shapes of a routed wire, each as {seg LAYER X1 Y1 X2 Y2}, {via VIA X Y}
# or {rect LAYER X1 Y1 X2 Y2}. dbWirePathItr leaves out the router's
# patches (RECT), and the decoder cannot hand their offsets to Tcl, so they
# are read from the raw wire and placed at the decoder's last point.
proc eco_wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list seg [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # patches: opcode 14 (RECT) and three operands
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    set k 0
    while {[set op [$decoder next]] != 12} {
      if {$op == 4 || $op == 5} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$op == 8} {
        lassign [lindex $offsets $k] dx1 dy1 dx2 dy2
        lassign $point x y
        lappend shapes [list rect [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        incr k
      }
    }
    if {$k != [llength $offsets]} {
      utl::error FLW 72 "eco: [llength $offsets] patches in the wire of [[$wire getNet] getName], $k decoded"
    }
  }
  return $shapes
}

proc eco_find {parent node} {
  upvar $parent up
  while {$up($node) != $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

# Pieces of a net that its wire and pins do not join: each pin (all shapes
# of one terminal) and each wire or via is a node, and nodes join where
# their shapes on one routing layer touch.
proc eco_net_pieces {net} {
  set boxes {}
  set terms 0
  set node 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    incr node
  }
  set terms $node
  if {$terms < 2} {
    return 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [eco_wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $node]
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2 $node]
      }
      incr node
    }
  }

  for {set i 0} {$i < $node} {incr i} {
    set up($i) $i
  }
  set boxes [lsort -integer -index 1 $boxes]
  set boxes [lsort -index 0 $boxes]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer x1 y1 x2 y2 a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other u1 v1 u2 v2 b
      if {$other ne $layer || $u1 > $x2} break
      if {$v1 > $y2 || $v2 < $y1} continue
      set ra [eco_find up $a]
      set rb [eco_find up $b]
      if {$ra != $rb} {
        set up($ra) $rb
      }
    }
  }

  set roots {}
  for {set i 0} {$i < $terms} {incr i} {
    lappend roots [eco_find up $i]
  }
  return [llength [lsort -unique $roots]]
}

# Wire segments of a ruled net narrower than its rule, on the layers that
# the rule widens, as {LAYER X1 Y1 X2 Y2}. The trunk route draws a few at
# a partition's Metal4 clock pin, within pin access.
proc eco_narrow_segments {net rule} {
  set segments {}
  foreach shape [eco_wire_shapes [$net getWire]] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "seg"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} continue
    if {min($x2 - $x1, $y2 - $y1) < [$layer_rule getWidth]} {
      lappend segments [list [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  return $segments
}

# Opens on every signal and clock net of the database in file, nets whose
# non-default rule differs from the reference database's, and ruled nets
# with wire under the rule's width that the reference does not have. Each
# database is read into a database of its own, so the session's design
# stays as it is.
proc eco_check_route {file reference report} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $reference
  set rules [dict create]
  set narrow_before [dict create]
  foreach net [[[$db getChip] getBlock] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] [$rule getName]
      if {[$net getWire] ne "NULL"} {
        foreach segment [eco_narrow_segments $net $rule] {
          dict set narrow_before "[$net getName] $segment" 1
        }
      }
    }
  }
  odb::dbDatabase_destroy $db

  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set out [open $report w]
  set checked 0
  set opens 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr checked
    set pieces [eco_net_pieces $net]
    if {$pieces > 1} {
      puts $out "open [$net getName] $pieces pieces"
      incr opens
    }
  }

  # ruled nets keep the rule and its width
  set lost 0
  set narrow 0
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $out "rule $name $rule: net missing"
      incr lost
      continue
    }
    set now [$net getNonDefaultRule]
    if {$now eq "NULL" || [$now getName] ne $rule} {
      puts $out "rule $name $rule: lost"
      incr lost
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    foreach segment [eco_narrow_segments $net $now] {
      if {[dict exists $narrow_before "$name $segment"]} continue
      lassign $segment layer x1 y1 x2 y2
      puts $out "rule $name $rule: $layer wire ($x1 $y1) ($x2 $y2) under the rule's width"
      incr narrow
      break
    }
  }
  close $out
  odb::dbDatabase_destroy $db

  utl::info FLW 70 "eco: $checked signal and clock nets, $opens open; [dict size $rules] nets with a non-default rule, $lost lost, $narrow narrowed ($file)"
  if {$opens > 0 || $lost > 0 || $narrow > 0} {
    utl::error FLW 71 "eco: $opens open nets, $lost lost rules and $narrow narrowed ruled nets in $file, listed in $report"
  }
}

if {[info exists ::env(ECO_CHECK_ODB)]} {
  eco_check_route $::env(ECO_CHECK_ODB) $::env(ECO_CHECK_REFERENCE) $::env(ECO_CHECK_REPORT)
}
