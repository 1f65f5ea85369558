source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_opens.tcl
load_design 5_5_eco_route.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_check_route $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/5_route.odb $::env(REPORTS_DIR)/5_eco_route_check.rpt

# parasitics as sign-off takes them, for the log
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_5_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/5_5_eco_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_fast.spef
file delete $::env(RESULTS_DIR)/5_5_eco_slow.spef $::env(RESULTS_DIR)/5_5_eco_fast.spef
puts "eco: second route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
