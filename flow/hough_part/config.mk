export DESIGN_NAME = hough_part
export DESIGN_NICKNAME = hough_part
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
include flow/common.mk

# design
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
export SDC_FILE = constraints/hough_part.func.sdc
export SDC_INCLUDED_FILES = constraints/hough_part.scan.sdc

# floorplan
export DIE_AREA = 0 0 1580.32 1581.1
export CORE_AREA = 5.28 7.56 1574.88 1572.48
export MACRO_PLACEMENT_TCL = flow/hough_part/floorplan.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export PDN_TCL = flow/hough_part/pdn.tcl

# placement
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = flow/hough_part/pins.tcl
export PLACE_DENSITY = 0.62

# clock tree
# Hold is repaired on estimated wires. Extraction of the routed partition
# took up to 0.09 ns from the SRAM inputs' hold, and with a margin of
# 0.1 ns one SRAM input still missed by 0.007 ns at sign-off, so repair
# keeps 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
export PRE_CTS_TCL = flow/sram_clock_pins.tcl
export POST_CTS_TCL = flow/hough_part/clock.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/hough_part/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hough_part/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = flow/trunk_release.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 10 -verbose 1 -drc_report_iter_step 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# fill
# Decap cells are left out of the row fill, which must stay clean once
# the routing is in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
