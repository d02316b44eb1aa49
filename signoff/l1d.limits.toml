kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the specified 35,000, a ceiling

[limits]
ir_drop_pct = 3                    # per rail, each SRAM taken at 5 mW

[routing]
top_layer = "met4"                 # met5 belongs to the chip grid
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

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
name = "clk_core"
modes = ["func"]
period_ns = 12.15                  # 82.3 MHz, nine cycles per sample
uncertainty_ns = [0.05, 0.365]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.365]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.365]

# PORTS
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 4.9]              # equalizer cell bus, west, adjacent

[[timing.port]]
name = "tdi_*"
modes = ["func"]
input_ns = [0.0, 4.9]              # time de-interleaver links, east, adjacent
output_ns = [0.0, 4.9]

[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 6.1]              # shared LDPC/BCH decoder, north, across the die
output_ns = [0.0, 6.1]
load_ff = 20

[[timing.port]]
name = "dmp_*"
modes = ["func"]
input_ns = [0.0, 6.1]              # demapper, north, across the die
output_ns = [0.0, 6.1]
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]             # 8-bit register ring, south, on clk_ring
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]             # tester at 25 MHz, south, as the ring

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_header_cycles"     # FIGURE header_cycles from the workload run
max = 2048                         # one header at 16 lanes, the slowest accepted decoder
