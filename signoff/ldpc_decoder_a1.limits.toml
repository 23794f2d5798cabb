# Decoder sign-off limits, revision A1

kind = "block"
kit = "asap7"

# planned size, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x256 = 5.0
fakeregfile_64x64 = 3.0

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# input stream from the LLR generator
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan chains in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# codeword at eight iterations, load and unload included
[[goal]]
figure = "bench_codeword_cycles"
max = 7500

# outline fixed at RTL freeze: 56% utilization at 1.5:1, die 223.56 x 149.04 um
[[goal]]
figure = "die_area_um2"
min = 33300
max = 33340

# revision A1 is a change of the A0 layout in metal alone
[frozen]
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision A1 changes function by rewiring spare cells of the A0 base layers; cells, fill, implants, pins and the upper power grid stay as A0 has them"
