# A routed net's wire encoded again with another wire type (FIXED or
# ROUTED), shape for shape, its non-default rule kept on every path.
# The detailed router reads a net whose wire is FIXED as fixed: it routes
# around it, never rips it up and writes it back as it was, and its first
# iteration then leaves every routed net alone (RipUpMode INCR).
proc trunk_wire_retype {net type} {
  set old [$net getWire]
  # patches (RECT) carry offsets that the decoder cannot hand to Tcl: read
  # them from the raw wire, opcode 14 and four operands
  set offsets {}
  set length [$old length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$old getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$old getData $i] [$old getData [expr {$i + 1}]] \
        [$old getData [expr {$i + 2}]] [$old getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $old
  set ops {}
  # decode everything first: ops as lists
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer]] }
      1 { lappend ops [list junction [$decoder getLayer] [$decoder getJunctionValue]] }
      2 { lappend ops [list short [$decoder getLayer] [$decoder getJunctionValue]] }
      3 { lappend ops [list vwire [$decoder getLayer] [$decoder getJunctionValue]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend ops [list rect] }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      default { utl::error FLW 80 "trunk wire of [$net getName]: opcode $op not handled" }
    }
  }
  set new [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $new
  set map [dict create]
  set pending {}
  set k 0
  set n [llength $ops]
  for {set i 0} {$i < $n} {incr i} {
    set entry [lindex $ops $i]
    set kind [lindex $entry 0]
    if {$kind in {path junction short vwire}} {
      set rule NULL
      if {$i + 1 < $n && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
        set rule [lindex $ops [expr {$i + 1}] 1]
        incr i
      }
      set layer [lindex $entry 1]
      if {$kind ne "path"} {
        set old_id [lindex $entry 2]
        if {![dict exists $map $old_id]} {
          utl::error FLW 81 "trunk wire of [$net getName]: junction $old_id not found"
        }
        set jid [dict get $map $old_id]
      }
      switch -- $kind {
        path { if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule } }
        junction { if {$rule eq "NULL"} { $encoder newPath $jid $type } else { $encoder newPath $jid $type $rule } }
        short { if {$rule eq "NULL"} { $encoder newPathShort $jid $layer $type } else { $encoder newPathShort $jid $layer $type $rule } }
        vwire { if {$rule eq "NULL"} { $encoder newPathVirtualWire $jid $layer $type } else { $encoder newPathVirtualWire $jid $layer $type $rule } }
      }
      continue
    }
    switch -- $kind {
      point { dict set map [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3]] }
      point_ext { dict set map [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]] }
      via { dict set map [lindex $entry 1] [$encoder addVia [lindex $entry 2]] }
      tech_via { dict set map [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]] }
      rect {
        lassign [lindex $offsets $k] dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        incr k
      }
      iterm { $encoder addITerm [lindex $entry 1] }
      bterm { $encoder addBTerm [lindex $entry 1] }
      rule { utl::error FLW 82 "trunk wire of [$net getName]: rule without a path" }
    }
  }
  $encoder end
  if {$k != [llength $offsets]} {
    utl::error FLW 83 "trunk wire of [$net getName]: [llength $offsets] patches, $k copied"
  }
  odb::dbWire_destroy $old
  $new attach $net
  return $new
}
