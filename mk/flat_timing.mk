FLAT_BUILD ?= build/flat_timing
FLAT_TOP_RESULTS = build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base
FLAT_PART_RESULTS = build/hough_part/results/ihp-sg13g2/hough_part/base

# routed levels
FLAT_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_PART_ODB ?= $(FLAT_PART_RESULTS)/6_final.odb
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/ebsd_hough.v
FLAT_PART_NETLIST ?= $(FLAT_BUILD)/hough_part.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_PART_SPEF ?= $(FLAT_PART_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/ebsd_hough.func.sdc

# Set to 1 to time without the top's parasitics before the top is routed.
# The figures are then for development only.
FLAT_NO_TOP_SPEF ?= 0

FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.7

# corners
# The SRAMs' only fast view is at -55 C, against -40 C for the cells.
PDK_ROOT ?= /opt/pdk
FLAT_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
FLAT_LIBS_slow = $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(macro)_fast_1p32V_m55C.lib)

# parasitics at sign-off's RC corners
# Sign-off times the one extraction with its capacitance unit at 1.12 pF at
# slow and 0.88 pF at fast, so each level's SPEF is copied with that unit.
FLAT_CAP_UNIT_slow = 1.12
FLAT_CAP_UNIT_typ = 1
FLAT_CAP_UNIT_fast = 0.88
flat_spef = $(FLAT_BUILD)/$(1)_$(2).spef
flat_spefs = $(call flat_spef,hough_part,$(1)) $(if $(filter 1,$(FLAT_NO_TOP_SPEF)),,$(call flat_spef,ebsd_hough,$(1)))

define flat_scale_spef
mkdir -p $(@D)
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(FLAT_CAP_UNIT_$*) PF/' $< > $@
grep -q '^\*C_UNIT $(FLAT_CAP_UNIT_$*) PF$$' $@
endef

$(FLAT_BUILD)/ebsd_hough_%.spef: $(FLAT_TOP_SPEF)
	$(flat_scale_spef)

$(FLAT_BUILD)/hough_part_%.spef: $(FLAT_PART_SPEF)
	$(flat_scale_spef)

flat_timing = env -u TEST_CONTROLS_FREE FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_spef,ebsd_hough,$(1)) FLAT_PART_SPEF=$(call flat_spef,hough_part,$(1)) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
  FLAT_SDC=$(FLAT_SDC) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(2) \
  sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

# netlists
# The flow's 6_final.v leaves out the antenna diodes, which its SPEF still
# names in the middle of routed nets. Those nets would lose every load past
# a diode, so the netlists are written again with the diodes and without
# fill and decap cells.
FLAT_PHYSICAL_ONLY = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8

$(FLAT_BUILD)/ebsd_hough.v: $(FLAT_TOP_ODB)
$(FLAT_BUILD)/hough_part.v: $(FLAT_PART_ODB)
$(FLAT_BUILD)/ebsd_hough.v $(FLAT_BUILD)/hough_part.v:
	mkdir -p $(@D)
	openroad -no_init -no_splash -threads 1 -exit \
	  <(echo "read_db $<; write_verilog -remove_cells {$(FLAT_PHYSICAL_ONLY)} $@")

# flat timing across the hierarchy
.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-fails
flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	mkdir -p $(FLAT_BUILD)
	$(call flat_timing,$*,$(FLAT_SKEW_LIMIT)) | tee $(FLAT_BUILD)/$*.log

flat-timing-slow: $(call flat_spefs,slow)
flat-timing-fast: $(call flat_spefs,fast)

flat-timing-fails: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(call flat_spefs,slow)
	mkdir -p $(FLAT_BUILD)
	! $(call flat_timing,slow,0.01) > $(FLAT_BUILD)/fails.log 2>&1
	grep 'flat_timing: FAIL, slow clk skew' $(FLAT_BUILD)/fails.log

# the netlists and parasitics alone, for other reports on the same inputs
.PHONY: flat-timing-netlists flat-timing-spefs-slow flat-timing-spefs-typ flat-timing-spefs-fast
flat-timing-netlists: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
flat-timing-spefs-slow: $(call flat_spefs,slow)
flat-timing-spefs-typ: $(call flat_spefs,typ)
flat-timing-spefs-fast: $(call flat_spefs,fast)
