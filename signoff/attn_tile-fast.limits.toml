kind = "block"
kit = "asap7"

# The 1.3 GHz speed grade of attn_tile: the same tile, outline and limits as
# the 1.2 GHz grade, with the core clock at 0.769 ns and the control clock,
# divided by two from it, at 1.538 ns. Each port keeps the share of the period
# that the 1.2 GHz limits give it (its delay times 0.769 / 0.833, rounded up
# to the picosecond). Scan shift stays at 100 MHz.

# ceiling, twice the planned 80,000 placed instances
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# clocks
[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 1.538
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ports by interface, functional mode
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "kv_*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "part_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.614]
output_ns = [0.0, 0.614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_rst_n"
modes = ["func"]
input_ns = [0.0, 0.614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets, phase and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pair_rate_pct"
min = 96.0

# outline of the 1.2 GHz grade, fixed at its RTL freeze: 363.264 x 181.632 um
[[goal]]
figure = "die_area_um2"
max = 65980.4
