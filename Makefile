FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME NUM_CORES

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

-include mk/*.mk

# stage results
results = build/$(1)/results/ihp-sg13g2/$(1)/base
PART = $(call results,hough_part)
TOP = $(call results,ebsd_hough)
TOP_CI = build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/ci
STAGE = flow/stage.sh
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES)

# partition
.PHONY: hough_part-synth hough_part-floorplan hough_part-globalplace hough_part-detailplace hough_part-place
hough_part-synth:
	$(STAGE) hough_part synth synth "" \
	  "$(PART)/1_2_yosys.v $(PART)/1_synth.odb $(PART)/1_synth.sdc" \
	  do-yosys-canonicalize do-yosys do-1_synth

hough_part-floorplan: hough_part-synth
	$(STAGE) hough_part floorplan floorplan "$(PART)/1_synth.odb $(PART)/1_synth.sdc" \
	  "$(PART)/2_floorplan.odb $(PART)/2_floorplan.sdc" \
	  do-floorplan

hough_part-globalplace: hough_part-floorplan
	$(STAGE) hough_part globalplace place "$(PART)/2_floorplan.odb $(PART)/2_floorplan.sdc flow/tie_share.tcl" \
	  "$(PART)/3_3_place_gp.odb" \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

hough_part-detailplace: hough_part-globalplace
	$(STAGE) hough_part place place "$(PART)/3_3_place_gp.odb $(PART)/2_floorplan.sdc" \
	  "$(PART)/3_5_place_dp.odb $(PART)/3_place.sdc" \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

hough_part-place: hough_part-detailplace
	$(STAGE) hough_part scan place "$(PART)/3_5_place_dp.odb flow/hough_part/scan_chains.tcl" \
	  "$(PART)/3_place.odb" \
	  scan-chains

.PHONY: hough_part-cts hough_part-grt hough_part-route hough_part-eco hough_part-final
hough_part-cts: hough_part-place
	$(STAGE) hough_part cts cts "$(PART)/3_place.odb $(PART)/3_place.sdc flow/clock_sinks.tcl flow/clock_trunk.tcl" \
	  "$(PART)/4_cts.odb $(PART)/4_cts.sdc" \
	  do-4_1_cts do-4_cts

hough_part-grt: hough_part-cts
	$(STAGE) hough_part grt grt "$(PART)/4_cts.odb $(PART)/4_cts.sdc flow/global_route.tcl flow/hough_part/global_route.tcl flow/hough_part/input_antennas.tcl flow/hough_part/input_diodes.tcl flow/hough_part/post_global_route.tcl flow/hough_part/config.mk flow/trunk_pass.tcl flow/trunk_route.tcl" \
	  "$(PART)/5_1_grt.odb $(PART)/5_1_grt.sdc" \
	  do-5_1_grt trunk-route

hough_part-route: hough_part-grt
	$(STAGE) hough_part route route "$(PART)/5_1_grt.odb $(PART)/5_1_grt.sdc flow/eco_opens.tcl flow/trunk_fixed.tcl flow/trunk_reroute.tcl flow/route_antennas.tcl" \
	  "$(PART)/5_route.odb $(PART)/5_route.sdc" \
	  do-5_2_route trunk-reroute route-antennas do-5_3_fillcell do-5_route do-5_route.sdc

# post-route repair on the extracted route, and routing of the changed nets
hough_part-eco: hough_part-route
	$(STAGE) hough_part eco route "$(PART)/5_route.odb $(PART)/5_route.sdc flow/eco_extract.tcl flow/eco_check.tcl flow/eco_ports.tcl flow/eco.tcl flow/hough_part/input_diodes.tcl flow/eco_route.tcl flow/route_antennas.tcl flow/eco_fill.tcl flow/eco_opens.tcl flow/trunk_fixed.tcl flow/trunk_lift.tcl" \
	  "$(PART)/6_1_fill.odb $(PART)/6_1_fill.sdc" \
	  eco-route

hough_part-final: hough_part-eco
	$(STAGE) hough_part final final "$(PART)/6_1_fill.odb $(PART)/6_1_fill.sdc" \
	  "$(PART)/6_final.odb $(PART)/6_final.gds" \
	  do-6_final.sdc do-6_report do-gds

.PHONY: hough_part-clock-trunk
hough_part-clock-trunk: hough_part-route
	$(call orfs,hough_part) clock-trunk-report

# partition abstract for the top, one timing view per corner
PART_VIEWS = build/hough_part/views
.PHONY: hough_part-abstract
hough_part-abstract: hough_part-final
	$(STAGE) hough_part abstract final "$(PART)/6_final.odb $(PART)/6_final.sdc flow/abstract.tcl flow/abstract_antenna.py" \
	  "$(PART_VIEWS)/hough_part.lef $(PART_VIEWS)/hough_part_slow.lib $(PART_VIEWS)/hough_part_typ.lib $(PART_VIEWS)/hough_part_fast.lib" \
	  abstract-views

# top
.PHONY: ebsd_hough-synth ebsd_hough-floorplan ebsd_hough-globalplace ebsd_hough-detailplace ebsd_hough-place
ebsd_hough-synth: hough_part-abstract
	$(STAGE) ebsd_hough synth synth "" \
	  "$(TOP)/1_2_yosys.v $(TOP)/1_synth.odb $(TOP)/1_synth.sdc" \
	  do-yosys-canonicalize do-yosys do-1_synth

ebsd_hough-floorplan: ebsd_hough-synth
	$(STAGE) ebsd_hough floorplan floorplan "$(TOP)/1_synth.odb $(TOP)/1_synth.sdc" \
	  "$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.sdc" \
	  do-floorplan

ebsd_hough-globalplace: ebsd_hough-floorplan
	$(STAGE) ebsd_hough globalplace place "$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.sdc flow/tie_share.tcl" \
	  "$(TOP)/3_3_place_gp.odb" \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ebsd_hough-detailplace: ebsd_hough-globalplace
	$(STAGE) ebsd_hough place place "$(TOP)/3_3_place_gp.odb $(TOP)/2_floorplan.sdc" \
	  "$(TOP)/3_5_place_dp.odb $(TOP)/3_place.sdc" \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

ebsd_hough-place: ebsd_hough-detailplace
	$(STAGE) ebsd_hough scan place "$(TOP)/3_5_place_dp.odb flow/ebsd_hough/scan_chains.tcl" \
	  "$(TOP)/3_place.odb" \
	  scan-chains

.PHONY: ebsd_hough-cts ebsd_hough-grt ebsd_hough-route ebsd_hough-eco ebsd_hough-final
ebsd_hough-cts: ebsd_hough-place
	$(STAGE) ebsd_hough cts cts "$(TOP)/3_place.odb $(TOP)/3_place.sdc flow/sram_clock_pins.tcl flow/clock_gates.tcl flow/clock_sinks.tcl flow/clock_trunk.tcl" \
	  "$(TOP)/4_cts.odb $(TOP)/4_cts.sdc" \
	  do-4_1_cts do-4_cts

ebsd_hough-grt: ebsd_hough-cts
	$(STAGE) ebsd_hough grt grt "$(TOP)/4_cts.odb $(TOP)/4_cts.sdc flow/global_route.tcl flow/ebsd_hough/partition_antennas.tcl flow/trunk_pass.tcl flow/trunk_route.tcl" \
	  "$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.sdc" \
	  do-5_1_grt trunk-route

ebsd_hough-route: ebsd_hough-grt
	$(STAGE) ebsd_hough route route "$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.sdc flow/eco_opens.tcl flow/trunk_fixed.tcl flow/trunk_reroute.tcl flow/route_antennas.tcl" \
	  "$(TOP)/5_route.odb $(TOP)/5_route.sdc" \
	  do-5_2_route trunk-reroute route-antennas do-5_3_fillcell do-5_route do-5_route.sdc

# post-route repair on the extracted route, and routing of the changed nets
ebsd_hough-eco: ebsd_hough-route
	$(STAGE) ebsd_hough eco route "$(TOP)/5_route.odb $(TOP)/5_route.sdc flow/eco_extract.tcl flow/eco_check.tcl flow/eco_ports.tcl flow/eco.tcl flow/hough_part/input_diodes.tcl flow/eco_route.tcl flow/route_antennas.tcl flow/eco_fill.tcl flow/eco_opens.tcl flow/trunk_fixed.tcl flow/trunk_lift.tcl" \
	  "$(TOP)/6_1_fill.odb $(TOP)/6_1_fill.sdc" \
	  eco-route

ebsd_hough-final: ebsd_hough-eco
	$(STAGE) ebsd_hough final final "$(TOP)/6_1_fill.odb $(TOP)/6_1_fill.sdc $(PART)/6_final.gds" \
	  "$(TOP)/6_final.odb $(TOP)/6_final.gds" \
	  do-6_final.sdc do-6_report do-gds

# CI: the top's netlist before any partition is placed; without the
# partition's LEF it stops short of a database
.PHONY: ebsd_hough-synth-ci
ebsd_hough-synth-ci:
	STAGE_SETTINGS="PARTITION_SOURCE=rtl FLOW_VARIANT=ci" $(STAGE) ebsd_hough synth-ci synth "" \
	  "$(TOP_CI)/1_2_yosys.v" \
	  do-yosys-canonicalize do-yosys

.PHONY: synth place final
synth: hough_part-synth ebsd_hough-synth
place: hough_part-place ebsd_hough-place
final: hough_part-final ebsd_hough-final

# placed timing at the slow corner
.PHONY: hough_part-timing ebsd_hough-timing
hough_part-timing ebsd_hough-timing: %-timing: %-place
	$(call orfs,$*) placed-timing MODE=func | tee build/$*/timing_place.log

# floorplan and scan targets
.PHONY: hough_part-check-floorplan ebsd_hough-check-floorplan check-floorplan check-floorplan-fails
hough_part-check-floorplan ebsd_hough-check-floorplan: %-check-floorplan: %-place
	$(call orfs,$*) check-floorplan

check-floorplan: hough_part-check-floorplan ebsd_hough-check-floorplan

# The checker must refuse the placed partition when the flow's keep-out
# setting is wider than the one the placement was made with.
check-floorplan-fails: hough_part-place
	! $(call orfs,hough_part) check-floorplan MACRO_ROWS_HALO_X=30

# the same checks on the partition after global placement, for CI
.PHONY: ci-check-floorplan ci-check-floorplan-fails
ci-check-floorplan: hough_part-globalplace
	$(call orfs,hough_part) check-floorplan PLACED_STAGE=3_3_place_gp

ci-check-floorplan-fails: hough_part-globalplace
	! $(call orfs,hough_part) check-floorplan PLACED_STAGE=3_3_place_gp MACRO_ROWS_HALO_X=30

# A copy of the globally placed partition with a tie net of more than 7
# loads and a shared tie net on a port (scripts/tie_share_bad.py) must fail
# on both.
TIES_BAD = build/checks/tie_share_bad
.PHONY: ci-check-ties-fails
ci-check-ties-fails: hough_part-globalplace
	mkdir -p build/checks
	$(CHECKS_OPENROAD) scripts/tie_share_bad.py $(PART)/3_3_place_gp.odb $(TIES_BAD).odb > $(TIES_BAD).log 2>&1
	! $(call orfs,hough_part) check-floorplan PLACED_STAGE=3_3_place_gp PLACED_ODB=$(TIES_BAD).odb >> $(TIES_BAD).log 2>&1
	grep 'FAIL: tie net .* loads, more than 7' $(TIES_BAD).log
	grep 'FAIL: tie net .* reaches port scan_out\[0\]' $(TIES_BAD).log

# CI: the partition through global placement
.PHONY: ci-flow
ci-flow: hough_part-globalplace
	$(call orfs,hough_part) ci-check MODE=func
	$(call orfs,hough_part) ci-check MODE=shift

# early sign-off
.PHONY: early-hough_part early-ebsd_hough
early-hough_part: hough_part-place
	signoff run signoff/hough_part.toml --early $(PART)/3_place.odb

early-ebsd_hough: ebsd_hough-synth
	signoff run signoff/ebsd_hough.toml --early $(TOP)/1_2_yosys.v

.PHONY: clean-hough_part clean-ebsd_hough
clean-hough_part clean-ebsd_hough: clean-%:
	rm -rf build/$*/results build/$*/logs build/$*/reports build/$*/objects build/$*/stamps build/$*/views
