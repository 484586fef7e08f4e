# Lemur-RPD 1.6 GHz speed grade sign-off limits, from the specification's targets for the grade:
# the block's limits at 625 ps in the same slot, the chip's port budgets unchanged in ps, and the
# macros' powers scaled with the clock from their 1.45 GHz figures

kind = "block"
kit = "asap7"
cells = 160000                 # twice the estimate of 80,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 1.99         # 1.8 mW at 1.45 GHz
fakeregfile_64x64 = 0.67       # 0.6 mW at 1.45 GHz
fakeram7_64x256 = 2.21         # 2.0 mW at 1.45 GHz

# clocks: each entry names its modes, since the first match binds

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625              # 1.6 GHz at SS
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.25               # core_clk divided by 2
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0               # only where the shift SDC still creates the divided clock
uncertainty_ns = [0.008, 0.020]
optional = true

# port budgets in func, by interface: the routes outside the block are as long as before

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # from across the die

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

# port budgets in shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# drive and load at every port, both modes

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_header_rate"   # accepted headers per cycle in the sustained workload
min = 1.0

# the grade fits the slot of releases 1.0 to 1.4: core 310.932 x 194.400 um, die 315.252 x
# 198.720 um (62,646.9 um2)
[[goal]]
figure = "die_area_um2"
max = 62647.0

[[goal]]
figure = "die_width_um"
min = 315.25
max = 315.26

[[goal]]
figure = "die_height_um"
min = 198.71
max = 198.73

[[goal]]
figure = "core_width_um"
min = 310.93
max = 310.94

[[goal]]
figure = "core_height_um"
min = 194.39
max = 194.41
