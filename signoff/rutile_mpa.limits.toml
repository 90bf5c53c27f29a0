# Rutile-MPA sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# planned size 38,000 cells; ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3

[timing]
# gray pointer bits and reset inputs
max_delay_ns = 6.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 52.08
uncertainty_ns = [0.05, 1.5]

# scan shift: all six clock ports from one 25 MHz scan clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# beam bus, north edge
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 5.2]

# dac bus, south edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 5.9]

# monitor lanes, west edge: data change 1.5 to 23 ns after rx_clkN at the pins
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.5, 23.0]
against = "pin"

# axi4-lite and interrupt, east edge
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# scan ports in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

# one eight-path vector every two core cycles
[[goal]]
figure = "bench_dac_vectors_per_kcycle"
min = 500

# last dwell sample at the lane pins to new weights at the multipliers
[[goal]]
figure = "bench_update_latency_cycles"
max = 64

# outline at 4:1 and 46% starting utilization, from the synthesis of the frozen RTL:
# 4,569.64 x 1,142.40 um die
[[goal]]
figure = "die_area_um2"
max = 5220400
