# Lemur-RPD functional ECO sign-off limits: the same targets as the block, from the specification

kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 1.8
fakeregfile_64x64 = 0.6
fakeram7_64x256 = 2.0

# clocks: each entry names its modes, since the first match binds

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.689655           # 1.45 GHz at SS
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.37931            # core_clk divided by 2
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

# port budgets in func, by interface

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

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

# outline fixed at RTL freeze: core 310.932 x 194.400 um at 62% starting utilization and 1.6:1,
# die 315.252 x 198.720 um (62,646.9 um2)
[[goal]]
figure = "die_area_um2"
max = 62647.0
