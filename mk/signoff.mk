# Full sign-off: both levels to GDS, the command on each level (the
# partition first, as the top's 'levels' check reads its run), then the
# project's own checks on the final databases. Every step runs; the target
# fails when any of them does.
SIGNOFF_OUT = build/signoff
SIGNOFF_PART_DB = build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.odb
SIGNOFF_TOP_DB = build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.odb
SIGNOFF_JOBS ?= 8
# The top's DRC passes take up to 15 GB each; six side by side ran out of
# the machine's 48 GB.
SIGNOFF_TOP_JOBS ?= 4

.PHONY: signoff signoff-steps
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k signoff-steps; status=$$?; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min, $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

SIGNOFF_STEPS = signoff-part signoff-top signoff-own
.PHONY: signoff-steps $(SIGNOFF_STEPS) signoff-own
signoff-steps: $(SIGNOFF_STEPS)

signoff-part: hough_part-final
	signoff run signoff/hough_part.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/hough_part | tee build/signoff-hough_part.log

signoff-top: ebsd_hough-final signoff-part
	signoff run signoff/ebsd_hough.toml -j $(SIGNOFF_TOP_JOBS) --record --out $(SIGNOFF_OUT)/ebsd_hough | tee build/signoff-ebsd_hough.log

signoff-own: ebsd_hough-final
	$(MAKE) --no-print-directory -k checks flat-timing scan-shift-part scan-shift-top clock-trunk antenna-strict macro-edges \
	  UTILIZATION_ODB=$(SIGNOFF_PART_DB) HOLD_ODB=$(SIGNOFF_PART_DB) CHANNELS_ODB=$(SIGNOFF_TOP_DB)
