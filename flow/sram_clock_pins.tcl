# The tree builder puts macros on a separate tree, which clocked the
# partition's banks about 0.4 ns after their read registers and cost the
# read path 0.6 ns. SRAM clock pins are left open while the tree is built,
# and clock_sinks.tcl joins them to their own registers' leaf nets after.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
  }
}
