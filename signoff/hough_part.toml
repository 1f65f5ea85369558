include = "signoff/hough_part.limits.toml"
design = "designs/hough_part.json"

# The kit's extra DRC rules run single-threaded for about three hours on
# this partition: 10,459 s in the seventh clean-checkout build, and the
# fourth pass alone ran past the 180-minute time-out in the eighth build.
patience = 2

[files]
synth = "build/hough_part/results/ihp-sg13g2/hough_part/base/1_2_yosys.v"
odb = "build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.odb"
gds = "build/hough_part/results/ihp-sg13g2/hough_part/base/6_final.gds"

# Partition ports are register to register across the edge. Of the 8.25 ns
# after uncertainty, 6.25 ns belongs to the top's flop, corridor wire and
# buffers, and 2.0 ns to the partition's pin flop.
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 10

# test ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# release 1.1 outline and cells (Plan, section Area recovery); the
# locked die-area goal stays the ceiling
[[goal]]
figure = "die_area_um2"
max = 2500000

[[goal]]
figure = "placed_cells"
max = 42000

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the line buffer of the top, for the top-level bench
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hough_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hough_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

# The partition's reset enters through its own two-stage synchronizer
# (reset_sync); in scan the pin drives the resets through a test-mode mux.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

# Pixel coordinates u = 2x - 71 and v = 2y - 71 are always odd, so bit 0 of
# each pass register loads a constant 1 and synthesis ties it; the lanes'
# first stages then differ from the RTL only before the first pixel.
[[retimed]]
registers = ["g_lane*.u_vote_lane.pixel_u[0]", "g_lane*.u_vote_lane.pixel_v[0]", "g_lane*.u_vote_lane.u_e0[0]", "g_lane*.u_vote_lane.v_e0[0]"]
reason = "bit 0 of every pixel coordinate is constant 1 (Interface, pixel coordinates); synthesis ties the pass register's bit, which differs from the RTL only before the first pixel is loaded"

# directed bench on the partition's own ports, with strengths above 2^23 and a slow peak sink
# the design's bench reaches the partition only through the top
[[extra_bench]]
top = "hough_part_strength_tb"
files = ["tb_directed/hough_part_strength_tb.sv"]
plusargs = ["+credit_gap=1", "+credit_gap=100"]
