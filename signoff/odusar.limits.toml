# Tukums-ODUSAR: the specification's limits for the level odusar

kind = "block"
kit = "sky130hd"
cells = 170000                     # ceiling: twice the planned 85,000 at PATHS = 8

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs: one core_clk period at most

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["otn_rx_clk", "otn_tx_clk"]
modes = ["func"]
period_ns = 11.95                  # OTU2 / 128, 83.67 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["otn_rx_clk", "otn_tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["otn_rx_*", "otn_tx_*"]    # west edge, OTU2 framer
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["fab_rx_*", "fab_tx_*"]    # east edge, packet fabric
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"                     # north edge, APB3: 10 ns of the 20 ns period
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"                         # tester strobes in scan shift: a quarter of the 40 ns period
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput: PATHS x 1,244 Mb/s of ODU0, from the workload's FIGURE throughput_mbps
[[goal]]
figure = "bench_throughput_mbps"
min = 9950.0

# Outline at RTL freeze, within the 7 mm2 die budget: standard cells after the
# scan swap (about 984,000 um2) at 55% of the core that the macros
# (3,039,158 um2) and their 10 um halos (250,925 um2) leave, a core of about
# 5.08 mm2, and a 10 um margin at about 1.3:1 give 5.17 mm2
[[goal]]
figure = "die_area_um2"
max = 5200000.0
