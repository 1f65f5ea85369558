# The notch's keep-out on the L outline leaves obstructions that the tool
# itself reserves, and the flow's final step stops deleting them
# (ODB-1111). Its delete step is given one that keeps those.
rename ::source ::source_file
proc ::source {args} {
  set result [uplevel 1 [list ::source_file {*}$args]]
  if {[string match */deleteRoutingObstructions.tcl [lindex $args end]]} {
    proc ::deleteRoutingObstructions {} {
      set deleted 0
      foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[$obstruction isSystemReserved]} continue
        odb::dbObstruction_destroy $obstruction
        incr deleted
      }
      puts "Deleted $deleted routing obstructions"
    }
  }
  return $result
}
