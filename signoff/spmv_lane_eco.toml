include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane_eco.json"

[files]
synth = "build/eco/spmv_lane/1_2_yosys.v"
odb = "build/spmv_lane/results/asap7/spmv_lane/eco/6_final.odb"
gds = "build/spmv_lane/results/asap7/spmv_lane/eco/6_final.gds"

[frozen]
start = "build/spmv_lane/results/asap7/spmv_lane/base/6_final.odb"
keep = ["pins", "outline", "placement"]
reason = "the uncorrectable-row change is made on the signed-off partition, whose outline and pins the top's spine and all four placements depend on; the four new gates go into free sites, and the changed AND3 is replaced in its own place by an AND2 of the same width, so no start cell moves"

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
files = ["build/eco/tb/spmv_lane_tb.sv"]
plusargs = ["+test=latency", "+test=replay128", "+test=xload", "+test=credits", "+test=lookahead",
            "+test=replay_once", "+test=uncorrectable", "+test=uncorrectable128", "+test=uncorrectable_stall",
            "+test=uncorrectable_reset"]

# uncorrectable-row runs of the tile bench, since the design bench is at its twelve runs
[[extra_bench]]
top = "spmv_tile_tb"
files = ["rtl/common/spmv_acc_bank.sv", "rtl/common/spmv_reset_sync.sv", "rtl/common/spmv_sync.sv",
         "rtl/tile/spmv_acc_path.sv", "rtl/tile/spmv_csr_port.sv", "rtl/tile/spmv_dealer.sv",
         "rtl/tile/spmv_event_counter.sv", "rtl/tile/spmv_packer.sv", "rtl/tile/spmv_registers.sv",
         "rtl/tile/spmv_residue_sum.sv", "rtl/tile/spmv_residue_tree.sv", "rtl/tile/spmv_result_buffer.sv",
         "rtl/tile/spmv_spine.sv", "rtl/tile/spmv_tile.sv", "build/eco/tb/spmv_tile_tb.sv"]
inc = ["build/eco/tb"]
plusargs = ["+test=replay_once", "+test=uncorrectable", "+test=uncorrectable128", "+test=uncorrectable_stall",
            "+test=uncorrectable_reset", "+test=uncorrectable_counters"]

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
