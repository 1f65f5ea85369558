export DESIGN_NAME = ebsd_hough
export DESIGN_NICKNAME = ebsd_hough
SRAM_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist

# The partition enters as its abstract, one timing view per corner. CI
# synthesizes the top before any partition is placed, with the partition a
# black box that has its RTL's ports (PARTITION_SOURCE=rtl).
ifeq ($(PARTITION_SOURCE),rtl)
export SYNTH_BLACKBOXES = hough_part
PARTITION_FILES = $(sort $(wildcard rtl/part/*.sv))
SRAM_MACROS += RM_IHPSG13_2P_512x32_c2_bm_bist
export SYNTH_CANONICALIZE_TCL = flow/ebsd_hough/blackbox.tcl
else
PARTITION_VIEWS = build/hough_part/views
HARDENED_LEFS = $(PARTITION_VIEWS)/hough_part.lef
HARDENED_SLOW_LIBS = $(PARTITION_VIEWS)/hough_part_slow.lib
HARDENED_TYP_LIBS = $(PARTITION_VIEWS)/hough_part_typ.lib
HARDENED_FAST_LIBS = $(PARTITION_VIEWS)/hough_part_fast.lib
HARDENED_GDS = build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.gds
endif
include flow/common.mk

# design
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(PARTITION_FILES)
export SDC_FILE = constraints/ebsd_hough.func.sdc
export SDC_INCLUDED_FILES = constraints/ebsd_hough.scan.sdc

# floorplan
# The north-east notch, 40% of the width by 45% of the height, belongs to
# the neighbouring block and is cut out of the die.
export DIE_AREA = 0 0 4869.12 0 4869.12 1876.24 2921.28 1876.24 2921.28 3414.7 0 3414.7
export CORE_AREA = 24 26.46 4844.64 26.46 4844.64 1852.2 2896.8 1852.2 2896.8 3390.66 24 3390.66
export MACRO_PLACEMENT_TCL = flow/ebsd_hough/floorplan.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export PDN_TCL = flow/ebsd_hough/pdn.tcl

# placement
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = flow/ebsd_hough/pins.tcl
export PLACE_DENSITY = 0.55

# clock tree
# The top's registers spread along 4.9 mm of corridor and arm. Buffers
# every 100 um gave paths of 20 buffers and 4.2 to 5.2 ns of latency at
# the slow corner; every 200 um gave 14 to 15 and 3.8 to 4.7 ns.
export CTS_BUF_DISTANCE = 200
export HOLD_SLACK_MARGIN = 0.1
export PRE_CTS_TCL = flow/ebsd_hough/pre_cts.tcl
export POST_CTS_TCL = flow/ebsd_hough/clock.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/ebsd_hough/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = flow/trunk_release.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 10 -verbose 1 -drc_report_iter_step 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# fill
# Decap cells are left out of the row fill, which must stay clean once
# the routing is in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final report
export PRE_FINAL_REPORT_TCL = flow/ebsd_hough/final_report.tcl
