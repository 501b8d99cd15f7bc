# colcal: TDI column calibration and correction block, sky130hd, 80 MHz
kind = "block"
kit = "sky130hd"

# about 35,000 instances planned; ceiling at twice that
cells = 70000

# ss 1.60 V 100 C for setup, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

# scan shift at 20 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# PORTS
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 8.1]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 8.1]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 12.5]

# POWER
[limits]
ir_drop_pct = 3

# Each SRAM is taken as 6 mW. Its Liberty already charges 13.81 pJ per clock edge on clk0 and clk1,
# which is 4.42 mW at 80 MHz, so 1.6 mW is added to reach 6 mW.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 1.6

# LAYERS
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# THROUGHPUT AND LATENCY (workload run of the bench)
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze from revision A at 43% utilization: 3,312.57 x 2,208.38 um, a 3:2 rectangle
# with its long axis west to east. Revision B keeps it.
[[goal]]
figure = "die_width_um"
min = 3312.565
max = 3312.575

[[goal]]
figure = "die_height_um"
min = 2208.375
max = 2208.385

[[goal]]
figure = "die_area_um2"
min = 7315400
max = 7315430
