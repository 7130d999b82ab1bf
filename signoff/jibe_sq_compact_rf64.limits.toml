# Jibe-SQ compact, four banks: the specification's limits for the block jibe_sq on the compact
# outline (ASAP7, M1 to M7) at 850 MHz, with the store entries in four 64x64 register files.

kind = "block"
kit = "asap7"

# planned size 48,000 placed instances; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM bank power for IR analysis, per instance: two banks of addresses and byte masks, two of data
[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface, functional mode
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["sta0_*", "sta1_*", "std0_*", "std1_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ldu_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["l1s0_*", "l1s1_*", "l1_ack_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# register port on cfg_clk, both modes
[[timing.port]]
name = ["csr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput: two stores per cycle at 850 MHz is 1.7 G stores/s
[[goal]]
figure = "store_rate_gsps"
value = "bench_stores_per_cycle / period_ns"
min = 1.7

# retire bundle to first store request, without contention
[[goal]]
figure = "bench_retire_to_release_cycles"
max = 6

# 4-byte stores, two to each word, as in releases 1.1 to 1.4
[[goal]]
figure = "bench_word_pair_stores_per_cycle"
min = 1.9

# outline: the compact derivative's, 1.6:1 at 60% starting utilization of release 1.1's
# synthesized netlist and banks
[[goal]]
figure = "die_area_um2"
min = 12550
max = 12800

# power on the workload at 850 MHz: no more than release 1.5's 43.34 mW on the same terms, that
# is less the banks that change: four 32x46 banks go (4 x 2 mW allowance, 4 x 0.129 mW leakage)
# and two 64x64 banks come (2 x 3 mW, 2 x 0.129 mW), 2.26 mW in all
[[goal]]
figure = "power_mw"
max = 41.1
