include = "signoff/ebsd_hough.limits.toml"
design = "design.json"

[files]
synth = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/1_2_yosys.v"
odb = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.odb"
gds = "build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.gds"

# The deck's extra rules take about an hour and 15 GB a pass on the top's
# 13.95 mm2, six passes of them (whole run at commit ef54ecb: extra5 took
# 3,798 s and 15.6 GB, and extra4 was ended by the out-of-memory killer).
# Sign-off's release leaves them out above 10,000 cells, and so does the
# whole run here; the partition's whole run keeps them.
[decks]
extra_rules = false

# every port
# The entries of the limits file tighten the stream and register ports in
# func, so this budget binds the clocks, resets and test ports, and every
# port in shift.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# release 1.1 outline, whose bounding box is 16.63 mm2 (the L 13.63 mm2),
# and the top's own cells (Plan, section Area recovery); the locked
# die-area goal stays the ceiling
[[goal]]
figure = "die_area_um2"
max = 16630000

[[goal]]
figure = "placed_cells"
max = 29000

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

# The widest register is PEAK_FLOOR (bits 23:0), so write data bits 31:24
# reach no register.
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 23 (Interface, register port); writes ignore them"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core clock's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_host_reset.first_stage", "u_host_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the register clock's two-stage reset synchronizer"

# each side's synchronized reset is data into the other side's alive
# synchronizer, which only that side's own reset clears
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_host_reset.second_stage"]
to = ["u_reg_bridge.u_core_alive.first_stage", "u_reg_bridge.u_host_alive.first_stage"]
modes = ["func"]
reason = "reset state of one side into a two-flop synchronizer of the other side's clock; its assertion and its release both cross through the two stages, and the other side's reset clears only its own flops"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.host_request", "u_reg_bridge.core_acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_address", "u_reg_bridge.access_wdata", "u_reg_bridge.access_write"]
reason = "holding registers, loaded only while the handshake is idle and read by the core after the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held by the core from before it raises the acknowledge until the request falls; the host loads it after the acknowledge synchronizer"

# The register bridge with its alive synchronizers cleared by both resets at
# once: the directed bench of the register port under a reset of one side
# alone must fail on it.
[[fault]]
patch = "tests/faults/bridge_shared_reset.patch"
command = "make bridge-resets"
says = "BRIDGE FAIL"
