export PLATFORM = ihp-sg13g2

# kit views
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# corners
# The SRAMs have a fast view at -55 C only, paired with the cells' -40 C view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                        $(HARDENED_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                        $(HARDENED_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                       $(HARDENED_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(HARDENED_LEFS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(HARDENED_GDS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export TEST_CONTROLS_FREE = 1

# floorplan
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export TAPCELL_TCL = flow/rows.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_TCL = flow/tie_share.tcl
export POST_DETAIL_PLACE_TCL = flow/connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Repair leaves room under the slew and capacitance limits: the routed
# partition's extraction put four nets 0.15 to 0.44 ns over the 1.2 ns slew
# limit and one SRAM output 3 fF over its 64 fF that global routing's
# estimate had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# settings as the stages see them, for the stage fingerprints
.PHONY: stage-variables
stage-variables:
	@for name in $(filter-out ??%,$(ISSUE_VARIABLES_NAMES)); do \
	  [[ $$name =~ ^[A-Za-z_][A-Za-z0-9_]*$$ && -v $$name ]] && printf '%s=%s\n' "$$name" "$${!name}"; \
	done; true

# checks and views that run in the flow's environment, with the SDC of one
# sign-off mode as written (test controls held by case analysis)
MODE ?= func
.PHONY: ci-check placed-timing check-floorplan abstract-views
ci-check:
	env -u TEST_CONTROLS_FREE ODB=$(RESULTS_DIR)/3_3_place_gp.odb SDC=constraints/$(DESIGN_NAME).$(MODE).sdc \
	  $(OPENROAD_CMD) flow/ci_check.tcl

placed-timing:
	env -u TEST_CONTROLS_FREE ODB=$(RESULTS_DIR)/3_place.odb SDC=constraints/$(DESIGN_NAME).$(MODE).sdc \
	  $(OPENROAD_CMD) flow/timing.tcl

PLACED_STAGE ?= 3_place
PLACED_ODB ?= $(RESULTS_DIR)/$(PLACED_STAGE).odb
check-floorplan:
	PLACED_STAGE=$(PLACED_STAGE) ODB=$(PLACED_ODB) $(OPENROAD_EXE) -no_init -threads 1 -exit -python scripts/check_floorplan.py

# scan chains on the placed database
# ORFS's clock tree step reads 3_place.odb, so the stitched database takes
# that name and the detailed placement keeps its own.
.PHONY: scan-chains
scan-chains:
	ODB=$(RESULTS_DIR)/3_5_place_dp.odb OUTPUT=$(RESULTS_DIR)/3_place.odb REPORT=$(REPORTS_DIR)/3_scan_chains.rpt \
	  $(OPENROAD_CMD) flow/$(DESIGN_NAME)/scan_chains.tcl 2>&1 | tee $(LOG_DIR)/3_6_scan_chains.log

# post-route repair in four sessions (flow/eco.tcl), written as the fill
# stage's database, which the final step reads
ECO_TCL ?= flow/eco.tcl
# global-route stage, second session: the clock trunk pass
# (flow/trunk_pass.tcl)
.PHONY: trunk-route
trunk-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) flow/trunk_pass.tcl 2>&1 | tee $(LOG_DIR)/5_1_trunk_route.log

# route stage, second session: trunks left in a violation routed again,
# width patches off (flow/trunk_reroute.tcl)
.PHONY: trunk-reroute
trunk-reroute:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) flow/trunk_reroute.tcl 2>&1 | tee $(LOG_DIR)/5_2_trunk_reroute.log

# route stage, third session: antenna repair (flow/route_antennas.tcl),
# again in a new session while nets are left, up to three rounds: the
# top's first round of the clean-checkout build of e3f3539 left one net of
# seven (u_sobel/gradient_valid, Metal2 ratio 313.7)
.PHONY: route-antennas
route-antennas:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; for round in 1 2 3; do \
	  ANTENNA_ROUND=$$round $(OPENROAD_CMD) flow/route_antennas.tcl 2>&1 | tee $(LOG_DIR)/5_2_route_antennas_$$round.log || exit 1; \
	  left=$$(cat $(RESULTS_DIR)/5_2_route_antennas.left); \
	  [ "$$left" = 0 ] && break; \
	  echo "route-antennas: $$left nets over an antenna rule after round $$round"; \
	done

.PHONY: eco-route
eco-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) flow/eco_extract.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_extract.log
	set -o pipefail; for mode in func shift; do \
	  env -u TEST_CONTROLS_FREE ECO_MODE=$$mode $(OPENROAD_CMD) flow/eco_check.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_$$mode.log || exit 1; \
	done
	set -o pipefail; $(OPENROAD_CMD) $(ECO_TCL) 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	set -o pipefail; $(OPENROAD_CMD) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/5_5_eco_route.log
	set -o pipefail; if [ -f $(RESULTS_DIR)/5_5_eco_route.odb ]; then \
	  for round in 1 2 3; do \
	    ANTENNA_ROUND=$$round ANTENNA_STAGE=5_5_eco_route ANTENNA_SDC=5_4_eco.sdc $(OPENROAD_CMD) flow/route_antennas.tcl 2>&1 \
	      | tee $(LOG_DIR)/5_5_eco_antennas_$$round.log || exit 1; \
	    left=$$(cat $(RESULTS_DIR)/5_5_eco_route_antennas.left); \
	    [ "$$left" = 0 ] && break; \
	    echo "eco-route: $$left nets over an antenna rule after round $$round"; \
	  done; \
	  $(OPENROAD_CMD) flow/eco_fill.tcl 2>&1 | tee $(LOG_DIR)/5_6_eco_fill.log; \
	fi

# clock trunk wire by layer and width on the routed database
.PHONY: clock-trunk-report
clock-trunk-report:
	mkdir -p $(REPORTS_DIR)
	$(OPENROAD_EXE) -no_init -threads 1 -exit -python scripts/clock_trunk_report.py $(RESULTS_DIR)/5_route.odb \
	  | tee $(REPORTS_DIR)/5_clock_trunk.rpt

# abstract of the routed level, for its parent: one session a corner
ABSTRACT_STAGE ?= 6_final
abstract-views:
	for corner in slow typ fast; do \
	  env -u TEST_CONTROLS_FREE VIEW_CORNER=$$corner VIEWS_DIR=$(WORK_HOME)/views ODB=$(RESULTS_DIR)/$(ABSTRACT_STAGE).odb \
	    SDC=constraints/$(DESIGN_NAME).func.sdc $(OPENROAD_CMD) flow/abstract.tcl || exit 1; \
	done
	$(OPENROAD_EXE) -no_init -no_splash -exit -python flow/abstract_antenna.py $(RESULTS_DIR)/$(ABSTRACT_STAGE).odb \
	  $(WORK_HOME)/views/$(DESIGN_NAME).lef

# hand-off views of the routed level: timing model and parasitics in one
# session a corner, constraints in one a mode
HANDOFF_DIR ?= build/handoff
.PHONY: handoff-corner handoff-mode
handoff-corner:
	mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	set -o pipefail; env -u TEST_CONTROLS_FREE HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_DIR=$(HANDOFF_DIR) \
	  ODB=$(RESULTS_DIR)/6_final.odb SDC=constraints/$(DESIGN_NAME).func.sdc \
	  $(OPENROAD_CMD) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_$(HANDOFF_CORNER).log

handoff-mode:
	mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	set -o pipefail; env -u TEST_CONTROLS_FREE ODB=$(RESULTS_DIR)/6_final.odb SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef \
	  SDC=constraints/$(DESIGN_NAME).$(MODE).sdc OUTPUT=$(HANDOFF_DIR)/$(DESIGN_NAME).$(MODE).sdc \
	  $(OPENROAD_CMD) flow/handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_$(MODE).log

# opens, lost rules and narrowed trunks in a routed database, against the
# route's own (flow/eco_opens.tcl)
ECO_CHECK_ODB ?= $(RESULTS_DIR)/6_1_fill.odb
.PHONY: eco-check
eco-check:
	mkdir -p $(REPORTS_DIR)
	ECO_CHECK_ODB=$(ECO_CHECK_ODB) ECO_CHECK_REFERENCE=$(RESULTS_DIR)/5_route.odb ECO_CHECK_REPORT=$(REPORTS_DIR)/eco_check.rpt \
	  $(OPENROAD_CMD) flow/eco_opens.tcl
