# Arica-PDEC polar decoder pool: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 5.0

[timing]
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets by interface, functional mode
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.22]
output_ns = [0.0, 1.22]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: E engines on N = 256, K = 60 complete one codeword per 4096/E cycles
[[goal]]
figure = "engine_cycles_per_codeword"
value = "bench_codeword_interval_cycles * bench_engines"
max = 4096

[[goal]]
figure = "bench_engines"
min = 3
max = 6

[[goal]]
figure = "bench_sorter_round_trip_cycles"
max = 10

[[goal]]
figure = "bench_alloc_cycles_per_page"
max = 1.0

[[goal]]
figure = "bench_alloc_free_to_grant_cycles"
max = 1

# Outline frozen with the RTL: die 493.737 x 133.154 um at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 65744
