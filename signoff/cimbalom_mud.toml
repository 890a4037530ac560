include = ["signoff/cimbalom_mud.limits.toml", "signoff/cimbalom_mud.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cimbalom_mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cimbalom_mud/base/6_final.odb"
gds = "build/flow/results/asap7/cimbalom_mud/base/6_final.gds"

# SRAM models in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# MODES
# The flow SDC leaves scan_en and test_mode free; SIGNOFF_MODE adds the case
# analysis of each mode.
[[mode]]
name = "func"
sdc = ["flow/cimbalom_mud.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cimbalom_mud.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

# PORTS OUTSIDE THE LOCKED ENTRIES
# The SDC gives every input the same driving cell, and keeps the functional
# port budgets in shift, where they only add checks.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# The stitched chains make the scan ports real paths in func too, where the
# SDC keeps the shift budgets (40% of each clock's period).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# CROSSINGS
# Synthesis shares the top bit of the read side's binary and Gray pointers,
# so bit 3 of the read pointer goes by the binary register's name, and each
# reset synchronizer's second stage by its output's name (reset_functional).
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "u_ingress_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop sync_bit in the other clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.reset_functional"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_fft_sync.stage_first", "u_core_reset_fft_sync.reset_functional"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync on clk_fft, where it only masks s_axis_tready"

[[crossing]]
scheme = "reset"
from = ["fft_rst_n"]
to = ["u_fft_reset_sync.stage_first", "u_fft_reset_sync.reset_functional"]
modes = ["func"]
reason = "FFT reset pin, asserted asynchronously and released through reset_sync on clk_fft"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_functional"]
modes = ["func"]
reason = "the core side's reset state reaches the FIFO's write side on clk_fft through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
to = ["u_ingress_fifo.read_data", "u_ingress_fifo.read_last", "u_ingress_fifo.read_sop"]
reason = "FIFO words, loaded into the read register only once the synchronized write pointer shows them written"

# POWER
# The drop is judged at full load: the workload's window from the first
# block of the first occasion to the last estimate of the carrier.
[power]
from_ns = "load_begin_ns"
to_ns = "load_end_ns"
