# registers far out on inner tree nets
# The tree builder left a register 500 um from its driver on an inner net
# among tree buffers, whose clock slew then read 166 ps at the typical
# corner against 150. A register on an inner net more than 150 um from its
# driver joins the nearest leaf net with room under the fanout limit.
# Dummy loads (tree buffers with nothing on their output) are ignored.
set block [ord::get_db_block]
proc tree_buffer {inst} {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm X]
  expr {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1}
}
set leaf_nets {}
set inner_sinks {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      incr buffers
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0 && [llength $sinks]} {
    lappend leaf_nets $net
  } elseif {$buffers > 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] > 150.0} {
        lappend inner_sinks $iterm
      }
    }
  }
}
foreach iterm $inner_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach net $leaf_nets {
    if {[llength [$net getITerms]] > 8} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 43 "no leaf net has room for [[$iterm getInst] getName]"
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 44 "[[$iterm getInst] getName] from inner net $from to leaf [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# sram clock pins
# Each pin joins the nearest leaf net that clocks registers of the SRAM's
# own module (a partition's bank, the top's line buffer) and has room under
# the fanout limit, so the SRAM is clocked with the registers that feed it
# and take its read data.
set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set owner [lindex [split [$sram getName] /] 0]
  set leaves {}
  foreach flop [$block getInsts] {
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [string first $owner/ [$flop getName]] != 0} continue
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || $net in $leaves} continue
    lappend leaves $net
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$sram findITerm $pin]
    set target [$iterm getBBox]
    set best ""
    # the module's own leaves first, then any leaf, when those are full
    foreach candidates [list $leaves $leaf_nets] {
      foreach net $candidates {
        if {[llength [$net getITerms]] > 8} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - [$target xMin]) + abs($y - [$target yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      utl::error FLW 41 "no leaf net of $owner has room for [$sram getName]/$pin"
    }
    $iterm connect $best
    utl::info FLW 42 "[$sram getName]/$pin on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its leaf buffer"
  }
}

