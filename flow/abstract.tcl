# One timing view of a level per session, with only that corner's Liberty
# loaded; with several corners loaded the fast view takes the slow corner's
# clock to output, which hides hold misses in the parent.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(VIEWS_DIR)

# parasitics
# A routed level is extracted, with the capacitance taken up 12% at the
# slow corner and down 12% at the fast one, as sign-off's maximum and
# minimum RC corners take the kit's nominal rules. Its clock is propagated,
# so the view carries the tree's latency for the parent to balance.
set routed [string match 6_* [file tail $::env(ODB)]]
if {$routed} {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# The parent drives the ports itself, so the view is written from the SDC
# without its driving cells, which would otherwise count into every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

report_clock_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
