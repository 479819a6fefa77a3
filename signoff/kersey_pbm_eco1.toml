include = "signoff/kersey_pbm.limits.toml"
design = "eco/design_eco1.json"
patience = 4

[files]
synth = "build/eco1/flow/1_2_yosys.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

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

# metal-only change on the release 1.1 layout
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the error counters saturate through spare gates and flops of the release 1.1 layout, wired on the signal layers M2 to M7 under the M8 and M9 supply mesh"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
