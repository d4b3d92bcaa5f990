include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane.json"

[files]
synth = "build/spmv_lane/results/asap7/spmv_lane/base/1_2_yosys.v"
odb = "build/spmv_lane/results/asap7/spmv_lane/base/6_final.odb"
gds = "build/spmv_lane/results/asap7/spmv_lane/base/6_final.gds"

# partition budgets: every port meets a spine register of the top a few
# microns away, in all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.15]
output_ns = [-0.015, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 0.15]
output_ns = [-0.015, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [-0.015, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[extra_bench]]
top = "spmv_lane_tb"
files = ["tb/spmv_lane_tb.sv"]
plusargs = ["+test=latency", "+test=replay128", "+test=xload", "+test=credits", "+test=lookahead"]

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches eight chains after synthesis"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every partition register has a synchronous reset, so test mode needs no control inside the partition; the port keeps the partition's test interface the same as the tile's"
