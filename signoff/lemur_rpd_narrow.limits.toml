# Lemur-RPD narrow slot sign-off limits, from the specification's targets for the derivative:
# the 1.6 GHz grade's limits, with the chip's port budgets unchanged in ps, in a slot of the same
# height and 27.54 um less width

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

# the next chip's slot: core 283.392 x 194.400 um, die 287.712 x 198.720 um (57,174.1 um2)
[[goal]]
figure = "die_area_um2"
max = 57174.2

[[goal]]
figure = "die_width_um"
min = 287.71
max = 287.72

[[goal]]
figure = "die_height_um"
min = 198.71
max = 198.73

[[goal]]
figure = "core_width_um"
min = 283.39
max = 283.40

[[goal]]
figure = "core_height_um"
min = 194.39
max = 194.41
