# ITIC block sign-off, release 1.7: release 1.6 with the input ready flops mended
include = "signoff/itic_compact.limits.toml"
name = "itic-handshake"
design = "eco/itic_handshake_design.json"

[files]
synth = "build/handshake/synth/itic.v"
def = "build/handshake/final/itic.def"
gds = "build/handshake/final/itic.gds"

# SRAMs, simulated with our own models, because the shipped ones OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["sim/itic_sram_probe.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The same bench with the checkers bound into the design: the tree-1 clock gate check in every view, and the
# register cover in the hierarchical RTL. The design's bench may not reach inside the block, so the binds stand
# in a file of their own that only this bench compiles. It counts for coverage and mutants.
# The OVERRUN run places its IRQ accesses in the segment-end cycle, which only the cover can confirm. The design's
# list gives it the place of the one-neighbor workload, and the pacing run that of the second random seed, so this
# bench keeps running both on the RTL.
[[extra_bench]]
top = "itic_tb"
files = ["build/handshake/src/model/itic_model_pkg.sv", "sim/itic_sram_probe.sv", "build/handshake/src/tb/itic_bench_probe.sv",
         "build/handshake/src/tb/itic_tree1_check.sv", "build/handshake/src/tb/itic_register_cover.sv",
         "build/handshake/src/tb/itic_bench_binds.sv", "build/handshake/src/tb/itic_tb.sv"]
plusargs = ["+test=same_cycle +seed=8", "+test=workload +load=one", "+test=overrun +seed=10", "+test=random +seed=2"]
timescale = "1ns/1ps"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itic_shift.sdc"]

# Ports that the specification leaves out: clocks, resets, scan, and every port in shift mode
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["smp_*", "nbr_*", "det_*", "apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan is stitched after placement, and compared with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties the scan outputs low"

# The mended block is laid out afresh in the outline and at the pins of 1.6
[frozen]
start = "build/compact/final/itic.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 lays out the mended function with the scripts of 1.6, whose ports, pins, pin order and outline stay for the top"

# The pacing run must catch the old ready of either input
[[fault]]
patch = "tests/faults/counted_sample_ready.patch"
fails = "bench:run/test=pacing,seed=11"

[[fault]]
patch = "tests/faults/counted_neighbor_ready.patch"
fails = "bench:run/test=pacing,seed=11"

# Standard-cell power at full load, no more than 1.4's 22.089 mW (run 56) plus 2%
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.53

[power]
workload = "test=workload,load=full"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Resets, asynchronous at the pins
# Two stages resolve metastability. The third delays the logic reset by one cycle after the second has
# closed the ports, so the second stage also feeds the handshake flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.q", "u_clk_reset_seen_sync.q"]
stages = 2
reason = "rst_n is asserted asynchronously and released through a synchronizer in clk and another in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.q"]
stages = 2
reason = "presetn is asserted asynchronously and released through a synchronizer in pclk"

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
stages = 2
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_regfile.resp_rdata", "u_regfile.resp_err"]
reason = "the access is held in pclk flops while the request is high, and the response in clk flops while the acknowledge is high"

# APB bits that no register holds
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so PADDR[1:0] is ignored, and no register field lies above bit 11"
