# Diodes beside the gates that the partition's input pins drive
# (flow/hough_part/input_antennas.tcl places them before global routing).
# A repair after that can put a hold delay cell between a pin and its gate:
# the pin's net then reaches only the delay cell's small gate, and the
# diode stays beside the old gate, on the delay cell's output or far from
# the new gate. These procedures find each gate on an input pin's net with
# no diode of that net within 20 um, and place one beside it. The clock
# ports are left out: their nets are clock trunks on Metal4/Metal5.

# [list net x y gate_x gate_y] for each such gate, in database units
proc input_diode_sites {block} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set half_width [expr {[$diode getWidth] / 2}]
  set half_height [expr {[$diode getHeight] / 2}]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set sites {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getIoType] ne "INPUT"} continue
    if {[$term getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} continue
    if {[$term getName] in {clk reg_clk}} continue
    set diodes {}
    set gates {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        utl::error FLW 131 "input diodes: pin [[$sink getInst] getName]/[[$sink getMTerm] getName] on [$net getName] has no place"
      }
      if {[[[$sink getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [list $x $y]
      } else {
        lappend gates [list $x $y]
      }
    }
    foreach gate $gates {
      lassign $gate x y
      set covered 0
      foreach d $diodes {
        if {abs([lindex $d 0] - $x) + abs([lindex $d 1] - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend sites [list $net [expr {$x - $half_width}] [expr {$y - $half_height}] $x $y]
      }
    }
  }
  return $sites
}

# one placed (not yet legal) diode per site, named PREFIX and a number
proc input_diodes_add {block sites prefix} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  set index 0
  foreach site $sites {
    lassign $site net x y
    while {[$block findInst $prefix$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode $prefix$index]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend diodes $inst
    incr index
  }
  return $diodes
}

# after legalization: how far the farthest diode lies from its gate
proc input_diodes_report {label diodes sites} {
  set farthest 0
  foreach inst $diodes site $sites {
    lassign $site net x y gate_x gate_y
    lassign [[$inst findITerm A] getAvgXY] found diode_x diode_y
    set farthest [expr {max($farthest, abs($diode_x - $gate_x) + abs($diode_y - $gate_y))}]
  }
  utl::report "$label: [llength $diodes] diodes, farthest [ord::dbu_to_microns $farthest] um from its gate"
}
