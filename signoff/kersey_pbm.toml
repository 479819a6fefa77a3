include = "signoff/kersey_pbm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kersey_pbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kersey_pbm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched on the placed database"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and pass a two-flop synchroniser in their own domain"

[power]
workload = "test=workload"

# The locked bench writes every counter after its idle core reset, so it no
# longer sees a counter that the reset fails to clear. This bench does.
[[extra_bench]]
top = "kersey_pbm_counter_reset_tb"
files = ["tests/kersey_pbm_counter_reset_tb.sv"]
plusargs = ["+test=counter_reset"]

# No AXI access is taken while the core logic is in reset, in either cfg_clk
# phase, and what an access taken at the edges around the reset leaves behind.
[[extra_bench]]
top = "kersey_pbm_reset_window_tb"
files = ["tests/kersey_pbm_reset_window_tb.sv"]
plusargs = ["+test=reset_window"]

# release 2.0's own figures, beside the locked limits
[[goal]]
figure = "placed_cells"
max = 72000

[[goal]]
figure = "power_mw"
max = 121.6

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# release 2.2's views (run release_2_2), which every rebuild must equal
[[rebuilt]]
committed = "views/kersey_pbm.lef"
built = "build/views/kersey_pbm.lef"

[[rebuilt]]
committed = "views/kersey_pbm_ss.lib"
built = "build/views/kersey_pbm_ss.lib"

[[rebuilt]]
committed = "views/kersey_pbm_ff.lib"
built = "build/views/kersey_pbm_ff.lib"
