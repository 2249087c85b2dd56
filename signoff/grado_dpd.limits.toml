kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 1.2
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x64 = 3.5

[timing]
max_delay_ns = 0.941

# compute and fabric clocks in service
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# sample interfaces
[[timing.port]]
name = ["tx_*", "cap_trigger"]
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["pd_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# fabric interface
[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports, and drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload
[[goal]]
figure = "bench_forward_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_forward_latency_cycles"
max = 10

[[goal]]
figure = "bench_update_cycles"
max = 256

# outline at RTL freeze: 2:1 die at the 56% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 26950
