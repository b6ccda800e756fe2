kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 1.0718
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "fabric"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "bin*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fault_irq"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0
fakeram7_256x32 = 3.0
fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_throughput_gbps"
min = 59.7

[[goal]]
figure = "bench_utlb_hit_latency_cycles"
max = 4

[[goal]]
figure = "bench_l2_hit_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 47797
