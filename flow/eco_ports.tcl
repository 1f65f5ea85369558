# Output ports of the core clock, their hold margin and their hold slack
# (flow/eco_check.tcl, flow/eco.tcl). Register-port outputs (reg_clk) and scan outputs are left
# out: the first have their own clock, and the second are timed in shift
# mode with a 40 ns period.
proc eco_port_hold_ports {} {
  set ports {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match reg_* $name] || [string match scan_* $name]} continue
    lappend ports $port
  }
  return $ports
}

# worst hold slack at the port in ns, over the loaded corners
proc eco_port_hold_slack {port} {
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 118 "eco: output port [get_full_name $port] has no timed hold path"
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

# Hold margin (ns) of the core clock's output ports at each level, in the
# functional mode. The ports' budgets count from the mean clock arrival,
# which the top measures over its own registers and flat timing over every
# register of the block, partitions included. At the fast corner the flat
# mean lay 0.151 ns later than the top's own (clean-checkout build of
# commit ccab7ba), and pix_tready, at +0.109 ns in the top, missed hold flat
# by 0.003 ns; 0.2 ns covers that offset with 0.05 ns to spare. The
# partition's ports are timed flat through the top, so it keeps none.
# ECO_PORT_HOLD_MARGIN overrides it.
proc eco_port_hold_margin {} {
  if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
    return $::env(ECO_PORT_HOLD_MARGIN)
  }
  return [dict get {ebsd_hough 0.2 hough_part 0} $::env(DESIGN_NAME)]
}
