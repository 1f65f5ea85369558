SCAN_SHIFT_BUILD ?= build/scan_shift
SCAN_SHIFT_PART_NETLIST ?= build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.v
SCAN_SHIFT_TOP_NETLIST ?= build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.v
SCAN_SHIFT_REG_CLK_CHAINS ?= 18
SCAN_SHIFT_MAX_LENGTH ?= 2500

# The capture and its unload double the top's run to about three minutes,
# so the top run only shifts. An empty setting captures there too.
SCAN_SHIFT_TOP_OPTIONS ?= --no-capture

SCAN_SHIFT = scripts/scan_shift/run.sh --max-length $(SCAN_SHIFT_MAX_LENGTH)

# scan shift through every chain of the final netlists
# Like the other checks these read what the flow wrote and never start it.
.PHONY: scan-shift-part scan-shift-top scan-shift-fails
scan-shift-part:
	$(SCAN_SHIFT) $(SCAN_SHIFT_BUILD)/part $(SCAN_SHIFT_PART_NETLIST)

scan-shift-top:
	$(SCAN_SHIFT) --top --reg-clk-chains "$(SCAN_SHIFT_REG_CLK_CHAINS)" $(SCAN_SHIFT_TOP_OPTIONS) \
	  $(SCAN_SHIFT_BUILD)/top $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_PART_NETLIST)

# Swapping the buffered scan inputs of chains 0 and 1 must be reported as
# chain 0 giving back the pattern of scan_in[1].
scan-shift-fails:
	mkdir -p $(SCAN_SHIFT_BUILD)/fails
	sed -e 's/\.X(scan_in_buffered_0)/.X(scan_in_buffered_1)/' -e 't' -e 's/\.X(scan_in_buffered_1)/.X(scan_in_buffered_0)/' \
	  $(SCAN_SHIFT_PART_NETLIST) > $(SCAN_SHIFT_BUILD)/fails/hough_part.v
	! cmp -s $(SCAN_SHIFT_PART_NETLIST) $(SCAN_SHIFT_BUILD)/fails/hough_part.v
	! $(SCAN_SHIFT) $(SCAN_SHIFT_BUILD)/fails $(SCAN_SHIFT_BUILD)/fails/hough_part.v
	grep 'SCAN SHIFT FAIL chain 0: scan_out\[0\] gives back the pattern of scan_in\[1\]' $(SCAN_SHIFT_BUILD)/fails/run.log
