include = ["signoff/ldpc_decoder_a1.limits.toml", "signoff/power_sources.toml"]
design = "design_a1.json"
patience = 4

[files]
synth = "build/a1/1_synth.v"
odb = "build/a1/6_final.odb"
gds = "build/a1/6_final.gds"

# revision A1 starts from the A0 final database
[frozen]
start = "build/flow/6_final.odb"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/ldpc_decoder_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/ldpc_decoder_shift.sdc"]

# clock and reset ports, driven like the stream ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# rst_n in shift is a synchronous input through the synchronizer bypass, changing 1 ns after the edge at the earliest
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [1.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the streams in shift mode keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the scan ports in func mode carry nothing and keep the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement; scan_in and scan_out are unused in the RTL"

# reset synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; reset_sync synchronises its assertion and release through two flops"

# message cut at ENTRIES 6
[[extra_bench]]
top = "message_generator_tb"
files = ["tb/message_generator_tb.sv"]
defines = ["LDPC_ENTRIES=6"]
timescale = "1ns/1ps"
plusargs = ["+entries=6"]

# message cut at ENTRIES 8
[[extra_bench]]
top = "message_generator_tb"
files = ["tb/message_generator_tb.sv"]
defines = ["LDPC_ENTRIES=8"]
timescale = "1ns/1ps"
plusargs = ["+entries=8"]

# message cut at ENTRIES 10
[[extra_bench]]
top = "message_generator_tb"
files = ["tb/message_generator_tb.sv"]
defines = ["LDPC_ENTRIES=10"]
timescale = "1ns/1ps"
plusargs = ["+entries=10"]

# check unit alone, two units over six layers with many equal reliabilities
[[extra_bench]]
top = "check_unit_tb"
files = ["tests/unit/check_unit/check_unit_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+vectors=tests/cases/check_unit_e6_seed2 +layers=6", "+vectors=tests/cases/check_unit_e6_seed3 +layers=6"]
