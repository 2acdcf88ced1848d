# Abelia-FIM slice, 1,050 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000, a ceiling on synthesis

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.15  # each memory at one access per cycle, 3 pJ an access at 1,050 MHz

# Core clock, quarter rate of DDR5-8400, and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: host interface abuts
[[timing.port]]
name = ["clk", "rst_n", "req_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East edge: DRAM-side fabric is farther away
[[timing.port]]
name = ["result_*", "flush_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Sustained workload and latencies
[[goal]]
figure = "insert_interval_cycles"
value = "bench_workload_cycles / bench_workload_inserts"
max = 4.0

[[goal]]
figure = "lookup_interval_cycles"
value = "bench_workload_cycles / bench_workload_lookups"
max = 12.0

[[goal]]
figure = "bench_lookup_latency_max"
max = 14                        # the grade keeps every latency of the 1,000 MHz release

[[goal]]
figure = "bench_merge_latency_max"
max = 823

[[goal]]
figure = "bench_flush_latency_max"
max = 766

[[goal]]
figure = "lookup_latency_spread"
value = "bench_lookup_latency_max - bench_lookup_latency_min"
max = 0

# Outline fixed at RTL freeze: 53% utilization at 1.25:1, die 181.60 x 145.26 um
[[goal]]
figure = "die_area_um2"
min = 26370
max = 26390

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255
