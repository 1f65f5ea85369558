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

# partition clock pins against the top's own registers
report_clock_latency -include_internal_latency

source flow/clock_trunk.tcl
