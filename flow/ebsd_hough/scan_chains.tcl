# The top's own flops form chains 16 to 18, stitched on their placed
# locations. Each chain stays in one clock domain: 16 and 17 take the core
# clock and 18 the register clock, as the scan constraints time them.
# Chains 0 to 15 pass through the partitions and are joined in the RTL.
read_db $::env(ODB)
set block [ord::get_db_block]
set domains {clk {16 17} reg_clk {18}}

# clock domain of a flop: its clock traced back through buffers and gates
proc clock_root {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 35 "[$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc snake {flops} {
  set band_height 30.0
  set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(($top - [lindex $flop 2]) / $band_height)}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members {lindex $flop 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# slices by x, two per chain
set chains [dict create]
dict for {root indices} $domains {
  set members [lsort -real -index 1 [dict get $flops $root]]
  set total [llength $members]
  set count [llength $indices]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count)}]
    set half [expr {$length / 2}]
    set west [lrange $members $start [expr {$start + $half - 1}]]
    set east [lrange $members [expr {$start + $half}] [expr {$start + $length - 1}]]
    dict set chains [lindex $indices $k] [concat [snake $west] [lreverse [snake $east]]]
    incr start $length
  }
}

# synchronizers
# A first stage may feed only its second stage, so each pair is kept
# together inside its chain, the first stage's scan output being the second
# stage's scan input, and neither stands at a chain end.
foreach first [$block getInsts] {
  if {![string match sg13g2_sdf* [[$first getMaster] getName]]} continue
  if {![string match */first_stage* [$first getName]]} continue
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 36 "no second stage after [$first getName]"
  }
  dict for {k chain} $chains {
    set position [lsearch -exact $chain $first]
    if {$position < 0} continue
    if {[lsearch -exact $chain $second] < 0} {
      utl::error FLW 37 "[$first getName] and its second stage are in different domains"
    }
    set chain [lsearch -all -inline -not -exact $chain $first]
    set chain [lsearch -all -inline -not -exact $chain $second]
    set position [expr {min(max($position, 1), [llength $chain] - 1)}]
    dict set chains $k [linsert $chain $position $first $second]
  }
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitching
# scan_in of a top chain reaches the port buffer only, and scan_out is tied
# low until now.
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set report {}
foreach k [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $k]

  set scan_in [$block findNet "scan_in\[$k\]"]
  set driver [odb::dbInst_create $block $buffer "scan_in_buffer_$k"]
  [$driver findITerm A] connect $scan_in
  set link [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$driver findITerm X] connect $link
  $driver setLocation {*}[port_location $block "scan_in\[$k\]"]
  $driver setPlacementStatus PLACED

  set length 0.0
  set previous {}
  foreach flop $chain {
    if {$previous ne ""} {
      set link [output_net $block $previous Q]
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set length [expr {$length + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      utl::error FLW 32 "[$flop getName] is already on a chain"
    }
    $scan_data connect $link
    set previous $flop
  }

  set scan_out [$block findNet "scan_out\[$k\]"]
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 33 "scan_out\[$k\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set receiver [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$receiver findITerm A] connect [output_net $block $previous Q]
  [$receiver findITerm X] connect $scan_out
  $receiver setLocation {*}[port_location $block "scan_out\[$k\]"]
  $receiver setPlacementStatus PLACED

  lappend report [format "chain %d: %d flops, %s to %s, %.0f um between flops" $k [llength $chain] \
    [[lindex $chain 0] getName] [$previous getName] $length]
}

global_connect
detailed_placement
check_placement

set channel [open $::env(REPORT) w]
foreach line $report {
  utl::info FLW 34 $line
  puts $channel $line
}
close $channel
write_db $::env(OUTPUT)
