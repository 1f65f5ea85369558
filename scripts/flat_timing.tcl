set corner $::env(FLAT_CORNER)
set without_top_spef [expr {$::env(FLAT_NO_TOP_SPEF) eq "1"}]
set failed 0

proc stop {message} {
  puts "flat_timing: FAIL, $::corner: $message"
  exit 1
}

proc judge {figure passed text} {
  if {$passed} {
    puts "flat_timing: PASS, $::corner $figure $text"
  } else {
    puts "flat_timing: FAIL, $::corner $figure $text"
    set ::failed 1
  }
}

# inputs
set spefs $::env(FLAT_PART_SPEF)
if {!$without_top_spef} {
  if {$::env(FLAT_TOP_SPEF) eq ""} { stop "no top SPEF given" }
  lappend spefs $::env(FLAT_TOP_SPEF)
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_SDC) $spefs] {
  if {![file readable $file]} { stop "cannot read $file" }
}

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ns
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
if {![link_design -no_black_boxes ebsd_hough]} { stop "ebsd_hough does not link with hough_part" }

set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == hough_part" *] {
  if {![get_property $cell is_hierarchical]} { stop "[get_full_name $cell] is a leaf cell, not the partition's netlist" }
  lappend partitions [get_full_name $cell]
}
if {![llength $partitions]} { stop "no hough_part instance in ebsd_hough" }
puts "partitions: $partitions"

# parasitics
# The top's SPEF is read first. A partition's port nets join the top net's
# network, and reading the top afterwards would replace those networks.
if {$without_top_spef} {
  puts "top nets have no parasitics: development figures only, not for sign-off"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# annotation
# A driver with no load (clock tree dummy loads, unused SRAM outputs) has no
# net in the SPEF and is left out. Without the top's SPEF only partition
# pins count.
proc counted {name} {
  if {!$::without_top_spef} { return 1 }
  foreach partition $::partitions {
    if {[string match $partition/* $name]} { return 1 }
  }
  return 0
}

proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no counts"
}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section drivers
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section loads
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "drivers" && [counted $driver] && [loaded $driver]} { lappend unannotated $driver }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {[counted $driver] && [counted $load]} { lappend unannotated $load }
  }
}
judge "parasitic annotation" [expr {![llength $unannotated]}] \
  "[llength $unannotated] pins without parasitics[expr {[llength $unannotated] ? ", such as [join [lrange $unannotated 0 4] {, }]" : ""}]"

# constraints
# The SDC measures the mean clock arrival for its port budgets, and does so
# on propagated clocks only once the tree is built.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# setup and hold
report_checks -path_delay min_max -digits 3
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e6} {
    judge $check 0 "has no constrained path"
    continue
  }
  judge $check [expr {$worst >= 0}] [format "worst slack %.3f ns, total negative slack %.3f ns" $worst $total]
}

# across the partition edge
# Reported, not judged: the worst path through the partitions' functional
# inputs and through their outputs, for each check. Scan and reset ports
# are left out.
set edge_inputs {}
set edge_outputs {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[regexp {^(clk|rst_n|test_mode|scan_)} [get_name $pin]]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} { lappend edge_inputs $pin }
    if {$direction eq "output"} { lappend edge_outputs $pin }
  }
}
foreach {edge pins} [list "into a partition" $edge_inputs "out of a partition" $edge_outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      judge "$check $edge" 0 "has no constrained path"
      continue
    }
    set end [lindex $ends 0]
    puts [format "flat_timing: %s %s %s worst slack %.3f ns, from %s to %s" $corner $check $edge \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# clock insertion delay and skew
set macro_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend macro_clock_pins $pin }
  }
}

foreach clock {clk reg_clk} {
  if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
    judge "$clock tree" 0 "reaches registers on its falling edge, which are not measured"
    continue
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_sinks 0
  foreach pin $macro_clock_pins {
    foreach reaching [get_property $pin clocks] {
      if {[get_name $reaching] eq $clock} {
        dict set sinks [get_full_name $pin] $pin
        incr macro_sinks
      }
    }
  }

  set latest {}
  set unmeasured 0
  dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} { incr unmeasured; continue }
    lappend latest [list $late $name]
  }
  if {$unmeasured || ![llength $latest]} {
    judge "$clock tree" 0 "has [dict size $sinks] sinks, $unmeasured without an arrival"
    continue
  }
  set latest [lsort -real -index 0 $latest]
  lassign [lindex $latest 0] first first_pin
  lassign [lindex $latest end] last last_pin
  judge "$clock insertion delay" [expr {$last <= $::env(FLAT_INSERTION_LIMIT)}] \
    [format "%.3f ns at %s over %d sinks (%d SRAM clock pins), limit %s ns" \
      $last $last_pin [llength $latest] $macro_sinks $::env(FLAT_INSERTION_LIMIT)]
  judge "$clock skew" [expr {$last - $first <= $::env(FLAT_SKEW_LIMIT)}] \
    [format "%.3f ns, earliest %.3f ns at %s, limit %s ns" [expr {$last - $first}] $first $first_pin $::env(FLAT_SKEW_LIMIT)]
}

if {$failed} {
  puts "flat_timing: FAIL, $corner corner"
  exit 1
}
puts "flat_timing: PASS, $corner corner"
