# registers on inner tree nets
# The tree builder leaves a few registers on inner nets among tree buffers.
# Such a net is not a trunk net (flow/clock_trunk.tcl), so it is routed like
# a signal. One 740 um inner net behind the sweep gate put 0.4 ns into its
# leaf buffers and the block's flat skew at 0.718 ns against 0.7, and a
# register 500 um out on an inner net once read 166 ps of clock slew at
# typical against 150. Every register on an inner net therefore joins the
# nearest leaf net of the same clock, the tree's own or a clock gate's, that
# has room under the fanout limit and whose buffer lies within 150 um. Where
# none does, the register gets a leaf buffer of its own beside it, of the
# master of the tree buffers on its inner net: in the thirteenth
# clean-checkout build the nearest leaf with room for u_sorter/rank[0] lay
# 1,181 um away, and its clock slew read 164 ps at typical against 150. The
# walk passes through clock gates, so the trees behind them are included.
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
set gated_leaf_nets [dict create]
set inner_sinks {}
set nets [list [list [[$block findBTerm clk] getNet] clk]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net root
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[tree_buffer $inst]} {
      incr buffers
      lappend nets [list [[$inst findITerm X] getNet] $root]
    } elseif {[string match sg13g2_slgcp_* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets [list $gated [$inst getName]]
      }
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0 && [llength $sinks]} {
    dict lappend gated_leaf_nets $root $net
    if {$root eq "clk"} {
      lappend leaf_nets $net
    }
  } elseif {$buffers > 0} {
    foreach iterm $sinks {
      lappend inner_sinks [list $iterm $root]
    }
  }
}
set join_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set own_leaves 0
set added_leaves 0
foreach entry $inner_sinks {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set candidates {}
  if {[dict exists $gated_leaf_nets $root]} {
    set candidates [dict get $gated_leaf_nets $root]
  }
  foreach net $candidates {
    if {[llength [$net getITerms]] > 8} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $join_reach} {
    set inner [$iterm getNet]
    set master ""
    foreach sibling [$inner getITerms] {
      if {[$sibling isOutputSignal]} continue
      set sibling_master [[$sibling getInst] getMaster]
      if {[string match sg13g2_buf_* [$sibling_master getName]] && [tree_buffer [$sibling getInst]]} {
        set master $sibling_master
        break
      }
    }
    if {$master eq ""} {
      utl::error FLW 43 "no tree buffer on [$inner getName] to copy for a leaf buffer of [[$iterm getInst] getName]"
    }
    while {[$block findInst clkbuf_sink_$own_leaves] ne "NULL" || [$block findNet clknet_sink_$own_leaves] ne "NULL"} {
      incr own_leaves
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sink_$own_leaves]
    set leaf [odb::dbNet_create $block clknet_sink_$own_leaves]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set reach [expr {$best eq "" ? "no leaf with room" : "the nearest leaf with room [format %.0f [ord::dbu_to_microns $best_distance]] um away"}]
    utl::info FLW 133 "[[$iterm getInst] getName] from inner net [$inner getName] to a leaf buffer of its own, [$buffer getName] ([$master getName]); $reach"
    incr own_leaves
    incr added_leaves
    continue
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 44 "[[$iterm getInst] getName] from inner net $from to leaf [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

if {$added_leaves > 0} {
  global_connect
}
utl::info FLW 134 "registers on inner clock nets: $added_leaves given a leaf buffer of their own"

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

