CHECKS_BUILD ?= build/checks
CHECKS_PART = build/hough_part/results/ihp-sg13g2/hough_part/base
CHECKS_TOP = build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit -python

# databases read; pass the routed 6_final.odb at sign-off. Utilization is
# judged on the routed partition only (band 51% to 53%).
UTILIZATION_ODB ?= $(CHECKS_PART)/6_final.odb
HOLD_ODB ?= $(CHECKS_PART)/3_place.odb
HOLD_TOP_ODB ?= $(CHECKS_TOP)/6_final.odb
CHANNELS_ODB ?= $(CHECKS_TOP)/3_place.odb

# These targets only read what the flow has written and never start it, so
# a missing database fails the check instead of rebuilding the level.
.PHONY: checks checks-fails
checks: reset-xsim reset-xsim-rtl utilization hold-share hold-share-top partition-channels
checks-fails: reset-xsim-fails utilization-fails hold-share-fails partition-channels-fails clock-trunk-fails macro-edges-fails \
  clock-trunk-spacing-fails

# four-state reset simulation
.PHONY: reset-xsim reset-xsim-rtl reset-xsim-fails
reset-xsim:
	scripts/reset_xsim/run.sh $(CHECKS_BUILD)/reset_xsim $(CHECKS_TOP)/1_2_yosys.v $(CHECKS_PART)/1_2_yosys.v

# Icarus cannot read the packed-array localparam in rtl/top/regs.sv, so this
# run keeps the top's netlist around the partition's RTL.
reset-xsim-rtl:
	scripts/reset_xsim/run.sh $(CHECKS_BUILD)/reset_xsim_rtl $(CHECKS_TOP)/1_2_yosys.v $(BENCH_PART_RTL)

# A control flop with its reset pin tied high must be caught, both during
# reset (pix_tready) and after the accumulator clear (CTRL.ENABLE).
RESET_XSIM_TIE_OFFS = pix_tready enable

reset-xsim-fails: $(addprefix reset-xsim-fails-,$(RESET_XSIM_TIE_OFFS))

.PHONY: $(addprefix reset-xsim-fails-,$(RESET_XSIM_TIE_OFFS))
$(addprefix reset-xsim-fails-,$(RESET_XSIM_TIE_OFFS)): reset-xsim-fails-%:
	mkdir -p $(CHECKS_BUILD)/reset_xsim_fails_$*
	sed '/\\$*\$$_DFF[A-Z0-9_]* /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'\''b1)/' \
	  $(CHECKS_TOP)/1_2_yosys.v > $(CHECKS_BUILD)/reset_xsim_fails_$*/top.v
	! cmp -s $(CHECKS_TOP)/1_2_yosys.v $(CHECKS_BUILD)/reset_xsim_fails_$*/top.v
	! scripts/reset_xsim/run.sh $(CHECKS_BUILD)/reset_xsim_fails_$* \
	  $(CHECKS_BUILD)/reset_xsim_fails_$*/top.v $(CHECKS_PART)/1_2_yosys.v
	grep -m 1 'RESET XSIM ERROR.*pix_tready' $(CHECKS_BUILD)/reset_xsim_fails_$*/run.log

# partition utilization
.PHONY: utilization utilization-fails
utilization:
	$(CHECKS_OPENROAD) scripts/utilization.py $(UTILIZATION_ODB)

utilization-fails:
	mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_OPENROAD) scripts/utilization.py $(UTILIZATION_ODB) --low 30 --high 40 > $(CHECKS_BUILD)/utilization_fails.log 2>&1
	grep 'utilization: FAIL, outside' $(CHECKS_BUILD)/utilization_fails.log

# hold-repair share
.PHONY: hold-share hold-share-top hold-share-fails
hold-share:
	$(CHECKS_OPENROAD) scripts/hold_share.py $(HOLD_ODB)

hold-share-top:
	$(CHECKS_OPENROAD) scripts/hold_share.py $(HOLD_TOP_ODB)

# a placed database holds no hold cells, so this reads the clock tree's
hold-share-fails:
	mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_OPENROAD) scripts/hold_share.py $(CHECKS_PART)/4_cts.odb --limit 0.01 > $(CHECKS_BUILD)/hold_share_fails.log 2>&1
	grep 'hold_share: FAIL, above the limit' $(CHECKS_BUILD)/hold_share_fails.log

# channels between partitions
.PHONY: partition-channels partition-channels-fails
partition-channels:
	$(CHECKS_OPENROAD) scripts/partition_channels.py $(CHANNELS_ODB)

partition-channels-fails:
	mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_OPENROAD) scripts/partition_channels.py $(CHANNELS_ODB) --limit 30 > $(CHECKS_BUILD)/channels_fails.log 2>&1
	grep 'FAIL, above 30 um' $(CHECKS_BUILD)/channels_fails.log

# clock trunk layers on both routed levels
CLOCK_TRUNK_PART_ODB ?= $(CHECKS_PART)/6_final.odb
CLOCK_TRUNK_TOP_ODB ?= $(CHECKS_TOP)/6_final.odb

.PHONY: clock-trunk clock-trunk-part clock-trunk-top clock-trunk-fails
clock-trunk: clock-trunk-part clock-trunk-top clock-trunk-spacing-part clock-trunk-spacing-top

clock-trunk-part:
	$(CHECKS_OPENROAD) scripts/clock_trunk_report.py $(CLOCK_TRUNK_PART_ODB)

clock-trunk-top:
	$(CHECKS_OPENROAD) scripts/clock_trunk_report.py $(CLOCK_TRUNK_TOP_ODB)

# Raising the lowest trunk layer to Metal5 must reject the trunk's own
# Metal4 wire, which stays whatever the routing below Metal4 looks like.
clock-trunk-fails:
	mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_OPENROAD) scripts/clock_trunk_report.py $(CLOCK_TRUNK_PART_ODB) --lowest Metal5 > $(CHECKS_BUILD)/clock_trunk_fails.log 2>&1
	grep 'clock_trunk: FAIL, .* below Metal5 is not pin access' $(CHECKS_BUILD)/clock_trunk_fails.log

# double spacing of the clock trunks against every other net on Metal4 and
# Metal5, outside pin access
.PHONY: clock-trunk-spacing-part clock-trunk-spacing-top clock-trunk-spacing-fails
clock-trunk-spacing-part:
	$(CHECKS_OPENROAD) scripts/clock_trunk_spacing.py --level hough_part $(CLOCK_TRUNK_PART_ODB)

clock-trunk-spacing-top:
	$(CHECKS_OPENROAD) scripts/clock_trunk_spacing.py --level ebsd_hough $(CLOCK_TRUNK_TOP_ODB)

# A copy of the top with a wire of a new net 0.30 um beside a Metal4 trunk
# (scripts/clock_trunk_spacing_bad.py) must fail and name that net.
clock-trunk-spacing-fails:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/clock_trunk_spacing_bad.py $(CLOCK_TRUNK_TOP_ODB) $(CHECKS_BUILD)/clock_trunk_spacing_bad.odb \
	  > $(CHECKS_BUILD)/clock_trunk_spacing_fails.log 2>&1
	! $(CHECKS_OPENROAD) scripts/clock_trunk_spacing.py $(CHECKS_BUILD)/clock_trunk_spacing_bad.odb \
	  >> $(CHECKS_BUILD)/clock_trunk_spacing_fails.log 2>&1
	grep 'spacing_probe (wire)' $(CHECKS_BUILD)/clock_trunk_spacing_fails.log
	grep 'clock_trunk_spacing: FAIL, Metal4: 1 segments .* closest 0.300 um' $(CHECKS_BUILD)/clock_trunk_spacing_fails.log

# placed cells and area by unit on both routed levels, and the block total
UNIT_CELLS_PART_ODB ?= $(CHECKS_PART)/6_final.odb
UNIT_CELLS_TOP_ODB ?= $(CHECKS_TOP)/6_final.odb

.PHONY: unit-cells
unit-cells:
	$(CHECKS_OPENROAD) scripts/unit_cells.py $(UNIT_CELLS_PART_ODB)
	$(CHECKS_OPENROAD) scripts/unit_cells.py $(UNIT_CELLS_TOP_ODB) --partition $(UNIT_CELLS_PART_ODB)

# worst static IR drop per supply net, from the last whole sign-off runs
IR_DROP_RUNS ?= $(SIGNOFF_OUT)/hough_part $(SIGNOFF_OUT)/ebsd_hough

.PHONY: ir-drop
ir-drop:
	for run in $(IR_DROP_RUNS); do python3 scripts/ir_drop.py $$run || exit 1; done

# antennas across the partition edge, by a stricter copy of the kit's deck
# The merged top GDS took 27 minutes and 4.6 GB on one core.
ANTENNA_GDS ?= $(CHECKS_TOP)/6_final.gds
ANTENNA_TOPCELL ?= ebsd_hough

.PHONY: antenna-strict antenna-strict-fails
antenna-strict:
	python3 scripts/antenna_strict.py $(ANTENNA_GDS) --topcell $(ANTENNA_TOPCELL) --work build/antenna-strict

# a gate on 250 um of Metal1 with no diode must fail
antenna-strict-fails:
	mkdir -p build/antenna-strict-fails
	! python3 scripts/antenna_strict.py --draw-unprotected-gate --topcell unprotected_gate \
	  --work build/antenna-strict-fails > build/antenna-strict-fails/run.log 2>&1
	grep 'antenna_strict: FAIL, violations: 1,' build/antenna-strict-fails/run.log

# the kit's main and extra rules along every macro's edges, with the macros'
# own layout in (sign-off's deck run takes the kit's memories as black boxes)
MACRO_EDGES_PART_GDS ?= $(CHECKS_PART)/6_final.gds
MACRO_EDGES_TOP_GDS ?= $(CHECKS_TOP)/6_final.gds
MACRO_EDGES_THREADS ?= 4

.PHONY: macro-edges macro-edges-part macro-edges-top macro-edges-fails
macro-edges: macro-edges-part macro-edges-top

macro-edges-part:
	python3 scripts/macro_edges.py $(MACRO_EDGES_PART_GDS) --topcell hough_part --threads $(MACRO_EDGES_THREADS) \
	  --work $(CHECKS_BUILD)/macro_edges_part

macro-edges-top:
	python3 scripts/macro_edges.py $(MACRO_EDGES_TOP_GDS) --topcell ebsd_hough --threads $(MACRO_EDGES_THREADS) \
	  --work $(CHECKS_BUILD)/macro_edges_top

# two banks abutted at their north edges must fail on NWell and Metal2
# spacing, as the partition stood them before the gap between banks 1 and 2
macro-edges-fails:
	mkdir -p $(CHECKS_BUILD)/macro_edges_fails
	! python3 scripts/macro_edges.py --draw-banks 0 --topcell BANKS --threads $(MACRO_EDGES_THREADS) \
	  --work $(CHECKS_BUILD)/macro_edges_fails > $(CHECKS_BUILD)/macro_edges_fails/run.log 2>&1
	grep 'macro_edges: NW.b: 4 markers' $(CHECKS_BUILD)/macro_edges_fails/run.log
	grep 'macro_edges: M2.b: [0-9]* markers' $(CHECKS_BUILD)/macro_edges_fails/run.log
	grep 'macro_edges: FAIL, [0-9]* markers of 2 rules' $(CHECKS_BUILD)/macro_edges_fails/run.log
