# Larkspur-REN sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 52000
related_clocks = [["core_clk", "ctl_clk"]]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 0.6

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface and mode
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ret_*", "rdr_*", "brs_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["core_rst", "ctl_rst"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_renamed_ops_per_cycle"
min = 6.0

# Outline, fixed at RTL freeze: a 4:1 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26450.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04
