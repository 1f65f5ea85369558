source flow/clock_sinks.tcl

# Port budgets count from the mean clock arrival at the registers, known
# only once the tree is built, so the constraints are read again before
# timing repair. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# setup, then hold with delay cells
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# sram clock against the flops that feed it
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "direction == input"] \
  -group_path_count 4 -format full_clock_expanded -digits 3

source flow/clock_trunk.tcl
