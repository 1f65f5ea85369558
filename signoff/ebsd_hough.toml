include = "signoff/ebsd_hough.limits.toml"
design = "design.json"

[files]
synth = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/1_2_yosys.v"
odb = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.odb"
gds = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.gds"

# clocks, resets and test ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "hough_part"
lef = "build/hough_part/views/hough_part.lef"
gds = "build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.gds"
lib = { slow = "build/hough_part/views/hough_part_slow.lib", typical = "build/hough_part/views/hough_part_typ.lib", fast = "build/hough_part/views/hough_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ebsd_hough.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebsd_hough.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the top's own scan outputs low"

# the bench again, with checks bound to the clock gate cells and the 512x32 macros
# the design's own bench may not reach inside the design, and the mutated netlist keeps
# instance names only for kit cells and macros, so these checks run in a second bench
[[extra_bench]]
top = "ebsd_hough_tb"
files = ["tb/port_checker.sv", "tb/ebsd_hough_tb.sv", "tb/clock_gate_checker.sv", "tb/bank_write_checker.sv"]
plusargs = ["+test=wrap"]
