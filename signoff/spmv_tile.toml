include = ["signoff/spmv_tile.limits.toml", "flow/spmv_tile/power_sources.toml"]
design = "designs/spmv_tile.json"

[files]
synth = "build/spmv_tile/results/asap7/spmv_tile/base/1_2_yosys.v"
odb = "build/spmv_tile/results/asap7/spmv_tile/$tile_variant/6_final.odb"
gds = "build/spmv_tile/results/asap7/spmv_tile/$tile_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_tile/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The partition's views, from its own flow. A run before they exist names
# another folder with -D lane_views=FOLDER.
[vars]
lane_views = "build/spmv_lane/results/asap7/spmv_lane/base"
# The routed tile after the ECO stage's clock and timing rounds (make tile-eco).
tile_variant = "closure"

[[macro]]
name = "spmv_lane"
lef = "$lane_views/spmv_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/spmv_lane_slow.lib", fast = "$lane_views/spmv_lane_fast.lib", typical = "$lane_views/spmv_lane_typ.lib" }

# ports the locked limits leave open: the core scan chains in func mode
# run at the fabric budget and the mgmt chain at the register port's; in
# shift the functional ports keep their func budgets
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.356]
load_ff = 10.0

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the eight core chains and the register port chain after synthesis"

[[allow]]
what = "constant_output"
names = ["fab_out_data[62]", "fab_out_data[126]", "fab_out_data[190]", "fab_out_data[254]"]
reason = "bit 62 of each result slot is reserved and sent as 0"

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "only INJECT is written with data, in bits 2 to 0 and 11 to 8; the other bits are reserved and ignored"

# register port: request and acknowledge toggle across, each through a
# two-stage synchronizer, and the words they qualify stay still meanwhile
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_registers.acknowledge"]
reason = "request and acknowledge of the four-phase register port, each into a two-stage spmv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_address", "u_csr_port.access_write", "u_csr_port.access_data"]
reason = "taken on the edge that samples csr_req, one edge before the request is raised, and held until the request falls; from the edge after mgmt_rst_n falls, when its synchronizer's cleared stages are seen, neither the request nor the words are taken; the core side reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_csr_port.csr_rdata"]
reason = "taken on the edge that raises the acknowledge and held until the acknowledge falls; the register port side loads it only after its acknowledge synchronizer"

# resets: asserted asynchronously, released through each domain's synchronizer;
# test mode holds the clear off, so shift mode has no reset crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset synchronizer, two stages with asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.stage1", "u_mgmt_reset.stage2"]
modes = ["func"]
reason = "register port reset synchronizer, two stages with asynchronous clear"
