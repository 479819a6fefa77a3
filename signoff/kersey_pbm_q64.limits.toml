kind = "block"
kit = "asap7"

# 64 queues: about 90,000 placed cells, release 2.0's 71,678 at 40 queues
# scaled by trial mapping's 70,327 / 56,247 cells at 64 and 40 queues
cells = 180000

[limits]
ir_drop_pct = 3

# signal layers M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

# divided by two on the block from core_clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.13334
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# west edge, ingress cells
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# east edge, egress cells and dequeue requests
[[timing.port]]
name = ["eg_*", "dq_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]

# south edge, memory controllers
[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# north edge, AXI4-Lite on cfg_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]

# north edge, phase of cfg_clk on core_clk
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.53]

# test pins
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# one cell in and one out every two cycles, 240 Gb/s each way
[[goal]]
figure = "bench_ingress_cycles_per_cell"
max = 2.0

[[goal]]
figure = "bench_egress_cycles_per_cell"
max = 2.0

# first egress beat at most 392 cycles after the request is accepted
[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 392

# eight 256x128, two 256x32 and two 64x64 macros
[[goal]]
figure = "macro_area_um2"
min = 12400

# near-square outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.8334
max = 1.2

# outline fixed at RTL freeze: 52% utilisation, 219.780 um square
[[goal]]
figure = "die_area_um2"
min = 48250
max = 48350
