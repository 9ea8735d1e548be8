# Binturong-DPU 133 MHz speed grade: limits taken from the specification.
# The same chip, package, pinout and outline as the 115 MHz part; only the
# core clock and the depth bus clock divided from it are faster.
# Implementation paths, macros, modes' SDC files, pad libraries and
# exceptions belong in the speed grade's own configuration, which includes
# this file.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail, share of 1.2 V

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid and pad straps on TopMetal1 and TopMetal2

[decks]
density = true                 # the chip is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clock periods by mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on every clock pad

[[timing.clock]]
name = ["depth_clk*"]
modes = ["shift"]
period_ns = 80.0               # the divided clock, where shift mode defines it
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5                # 133.3 MHz

[[timing.clock]]
name = ["depth_clk*"]
modes = ["func"]
period_ns = 15.0               # core clock divided by two

[[timing.clock]]
name = ["ts_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz sensor forwarded clock

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0              # 10 MHz register ring

# uncertainty [hold, setup], every mode
[[timing.clock]]
name = ["ts_clk"]
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]  # core, divided and register-ring clocks

# board budgets, against the clock pads
[[timing.port]]
name = ["ts_data*", "ts_valid", "ts_line_start", "ts_shot_start"]
modes = ["func"]
input_ns = [1.0, 4.5]          # against ts_clk

[[timing.port]]
name = ["depth_data*", "depth_valid", "depth_frame_start"]
modes = ["func"]
output_ns = [-1.5, 7.0]        # 7.0 ns setup and 1.5 ns hold against the forwarded depth_clk

[[timing.port]]
name = ["depth_*"]
load_ff = 10000                # 10 pF board load, clock included

[[timing.port]]
name = ["ring_in", "ring_strobe"]
modes = ["func"]
input_ns = [0.0, 45.0]         # against ring_clk; no hold margin is given by the host

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 45.0]        # against ring_clk

# throughput: one pixel every two core cycles
[[goal]]
figure = "bench_core_cycles_per_pixel"
max = 2.0

# the outline of the 115 MHz part, in the same package: 3,762 x 1,812 um, width
# set by the north pads at minimum pitch
[[goal]]
figure = "die_area_um2"
max = 6816744
