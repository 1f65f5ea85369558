EOL_BUILD ?= build/eol_timing
EOL_MODES = func shift
EOL_CORNERS = slow typ fast
EOL_THREADS ?= 1

# corners
eol_corner_slow = slow_1p08V_125C
eol_corner_typ = typ_1p20V_25C
eol_corner_fast = fast_1p32V_m40C
FLAT_LIBS_typ = $(FLAT_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(macro)_typ_1p20V_25C.lib)

# worst paths of the flat hierarchy, one session per mode and corner
# They read the netlists and SPEF of the flat-timing check. Each session
# holds the whole block, so run them with -j 3 or fewer.
EOL_STEPS = $(foreach mode,$(EOL_MODES),$(addprefix eol-timing-$(mode)-,$(EOL_CORNERS)))

.PHONY: eol-timing $(EOL_STEPS)
eol-timing: $(EOL_STEPS)

eol_mode = $(firstword $(subst -, ,$*))
eol_corner = $(eol_corner_$(lastword $(subst -, ,$*)))
eol_reports = $(EOL_BUILD)/$(eol_mode)/$(eol_corner)

$(foreach mode,$(EOL_MODES),$(foreach corner,$(EOL_CORNERS),$(eval eol-timing-$(mode)-$(corner): flat-timing-spefs-$(corner))))
$(EOL_STEPS): eol-timing-%: flat-timing-netlists
	mkdir -p $(eol_reports)
	env -u TEST_CONTROLS_FREE FLAT_CORNER=$(eol_corner) FLAT_LIBS="$(FLAT_LIBS_$(lastword $(subst -, ,$*)))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_spef,ebsd_hough,$(lastword $(subst -, ,$*))) FLAT_PART_SPEF=$(call flat_spef,hough_part,$(lastword $(subst -, ,$*))) \
	  FLAT_SDC=constraints/ebsd_hough.$(eol_mode).sdc EOL_MODE=$(eol_mode) EOL_REPORTS=$(eol_reports) \
	  sta -no_splash -threads $(EOL_THREADS) -exit scripts/eol_timing.tcl > $(eol_reports)/sta.log 2>&1 \
	  || { tail -n 20 $(eol_reports)/sta.log; exit 1; }
	grep '^eol_timing:' $(eol_reports)/sta.log

# record for runs/, from the sign-off runs of both levels and the reports above
# It only reads what sign-off and eol-timing wrote, and fails on a missing
# or unreadable report rather than starting either.
EOL_SIGNOFF ?= build/signoff
EOL_RECORD ?= runs/eol-timing.rst
EOL_BUILD_NAME ?= the build in $(EOL_SIGNOFF) and $(EOL_BUILD)

.PHONY: eol-timing-excerpt eol-timing-excerpt-fails
eol-timing-excerpt:
	python3 scripts/eol_timing_excerpt.py --signoff $(EOL_SIGNOFF) --flat $(EOL_BUILD) \
	  --build "$(EOL_BUILD_NAME)" --output $(EOL_RECORD)

# A missing hold report and a setup report cut off mid-line must each be
# named, and no record written.
EOL_FAILS = build/eol-timing-excerpt-fails
eol-timing-excerpt-fails:
	rm -rf $(EOL_FAILS)
	mkdir -p $(EOL_FAILS)
	cp -r $(EOL_BUILD) $(EOL_FAILS)/missing
	rm $(EOL_FAILS)/missing/shift/typ_1p20V_25C/hold.rpt
	! python3 scripts/eol_timing_excerpt.py --signoff $(EOL_SIGNOFF) --flat $(EOL_FAILS)/missing \
	  --build test --output $(EOL_FAILS)/missing.rst > $(EOL_FAILS)/missing.log 2>&1
	grep 'eol_timing_excerpt: FAIL, missing: $(EOL_FAILS)/missing/shift/typ_1p20V_25C/hold.rpt' $(EOL_FAILS)/missing.log
	cp -r $(EOL_BUILD) $(EOL_FAILS)/cut
	awk '/data arrival time/ { print substr($$0, 1, length($$0) - 5); exit } { print }' \
	  $(EOL_BUILD)/func/fast_1p32V_m40C/setup.rpt > $(EOL_FAILS)/cut/func/fast_1p32V_m40C/setup.rpt
	! python3 scripts/eol_timing_excerpt.py --signoff $(EOL_SIGNOFF) --flat $(EOL_FAILS)/cut \
	  --build test --output $(EOL_FAILS)/cut.rst > $(EOL_FAILS)/cut.log 2>&1
	grep 'eol_timing_excerpt: FAIL, $(EOL_FAILS)/cut/func/fast_1p32V_m40C/setup.rpt:[0-9]*: cannot parse' $(EOL_FAILS)/cut.log
	test ! -e $(EOL_FAILS)/missing.rst -a ! -e $(EOL_FAILS)/cut.rst
