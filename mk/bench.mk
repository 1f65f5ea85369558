BENCH_BUILD ?= build/bench
BENCH_PDK ?= /opt/pdk/ihp-sg13g2
BENCH_PERIOD_NS ?= 8.5

# kit models, read where they lie
BENCH_MODELS = \
  $(BENCH_PDK)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_PDK)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(BENCH_PDK)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_PDK)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_PDK)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# packages ahead of the modules that import them
BENCH_PART_RTL = $(filter %_pkg.sv,$(wildcard rtl/common/*.sv rtl/part/*.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/part/*.sv))
BENCH_TOP_RTL = $(filter %_pkg.sv,$(wildcard rtl/*/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv))

BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

BENCH_LANES = 2 3

.PHONY: bench lanes

# the top-level bench is run by the sign-off command itself
bench:
	signoff run signoff/ebsd_hough.toml --only design,bench -v --out build/signoff/bench

$(BENCH_BUILD)/part_lanes%/Vhough_part_tb: $(BENCH_PART_RTL) tb/part/hough_part_tb.sv
	mkdir -p $(BENCH_BUILD)/part_lanes$*
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/part_lanes$* --top-module hough_part_tb -GLANES=$* \
	  $(BENCH_PART_RTL) tb/part/hough_part_tb.sv $(addprefix -v ,$(BENCH_MODELS))

lanes: $(foreach lanes,$(BENCH_LANES),$(BENCH_BUILD)/part_lanes$(lanes)/Vhough_part_tb)
	@failed=0; \
	for lanes in $(BENCH_LANES); do \
	  log=$(BENCH_BUILD)/part_lanes$$lanes/run.log; \
	  $(BENCH_BUILD)/part_lanes$$lanes/Vhough_part_tb +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  grep -e '^partition ' $$log; \
	  if [ "$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "LANES=$$lanes PASS"; \
	  else echo "LANES=$$lanes FAIL"; grep -m 5 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '^%Error' $$log; failed=1; fi; \
	done; \
	exit $$failed

# The register port under a reset of one side alone, at 236 offsets across
# an access (tb_directed/reg_bridge_resets_tb.sv). bridge-resets-fails runs
# the same bench on the bridge with tests/faults/bridge_shared_reset.patch
# applied, whose alive synchronizers both resets clear at once, and passes
# only if the bench fails there.
BRIDGE_RTL = rtl/common/reset_sync.sv rtl/common/sync_2ff.sv rtl/top/regs.sv
BRIDGE_BENCH = tb_directed/reg_bridge_resets_tb.sv

.PHONY: bridge-resets bridge-resets-fails
bridge-resets:
	rm -rf $(BENCH_BUILD)/bridge_resets
	mkdir -p $(BENCH_BUILD)/bridge_resets
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/bridge_resets --top-module reg_bridge_resets_tb \
	  $(BRIDGE_RTL) rtl/top/reg_bridge.sv $(BRIDGE_BENCH) > $(BENCH_BUILD)/bridge_resets/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/bridge_resets/build.log; exit 1; }
	$(BENCH_BUILD)/bridge_resets/Vreg_bridge_resets_tb > $(BENCH_BUILD)/bridge_resets/run.log 2>&1; \
	grep -e '^BRIDGE ' $(BENCH_BUILD)/bridge_resets/run.log | head -n 25; \
	[ "$$(grep -v -e '^- ' -e '^ *$$' $(BENCH_BUILD)/bridge_resets/run.log | tail -n 1)" = "BRIDGE PASS" ]

bridge-resets-fails:
	rm -rf $(BENCH_BUILD)/bridge_resets_fails
	mkdir -p $(BENCH_BUILD)/bridge_resets_fails/rtl/top
	cp rtl/top/reg_bridge.sv $(BENCH_BUILD)/bridge_resets_fails/rtl/top/
	patch -s -d $(BENCH_BUILD)/bridge_resets_fails -p1 < tests/faults/bridge_shared_reset.patch
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/bridge_resets_fails --top-module reg_bridge_resets_tb \
	  $(BRIDGE_RTL) $(BENCH_BUILD)/bridge_resets_fails/rtl/top/reg_bridge.sv $(BRIDGE_BENCH) \
	  > $(BENCH_BUILD)/bridge_resets_fails/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/bridge_resets_fails/build.log; exit 1; }
	$(BENCH_BUILD)/bridge_resets_fails/Vreg_bridge_resets_tb > $(BENCH_BUILD)/bridge_resets_fails/run.log 2>&1; \
	grep -e '^BRIDGE ' $(BENCH_BUILD)/bridge_resets_fails/run.log | head -n 25; \
	last="$$(grep -v -e '^- ' -e '^ *$$' $(BENCH_BUILD)/bridge_resets_fails/run.log | tail -n 1)"; \
	case "$$last" in "BRIDGE FAIL "*) echo "bridge-resets-fails: the bench fails on the planted bridge, as it must";; \
	  *) echo "bridge-resets-fails: the bench did not fail on the planted bridge (last line: $$last)"; exit 1;; esac
