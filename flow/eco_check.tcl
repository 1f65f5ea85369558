# Post-route repair of a level, second session, once for each sign-off mode
# (see flow/eco.tcl): the extracted route is timed with that mode's
# constraints, test controls held as sign-off holds them, and the misses of
# slew, capacitance, setup and hold are counted into 5_4_eco_MODE.misses.
# The flow's own constraints leave the test controls free, and a path that
# exists only there (setup -0.13 ns at the top's first route, +0.240 ns at
# sign-off) is no reason to route the level again.
source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_ports.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef

with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators
}
set misses [regexp -all {\(VIOLATED\)} $text]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0} {
  incr misses
}
if {$hold < 0} {
  incr misses
}
# Output ports of the core clock keep a hold margin of their own in the
# functional mode (flow/eco_ports.tcl says why).
set port_margin [eco_port_hold_margin]
if {$mode eq "func" && $port_margin > 0} {
  set short {}
  foreach port [eco_port_hold_ports] {
    set slack [eco_port_hold_slack $port]
    if {$slack < $port_margin} {
      lappend short "[get_full_name $port] [format %.3f $slack]"
    }
  }
  incr misses [llength $short]
  puts "eco: [llength $short] output ports under the port hold margin of $port_margin ns: [join $short {, }]"
}

puts $text
puts "eco: mode $mode, setup [format %.3f [expr {$setup * 1e9}]] ns, hold [format %.3f [expr {$hold * 1e9}]] ns, $misses misses"
set out [open $::env(RESULTS_DIR)/5_4_eco_$mode.misses w]
puts $out $misses
close $out
