# Alien-crosstalk power-sum analyzer, flat block in IHP SG13G2.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this is a ceiling at twice that.
cells = 62000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at the workload's power,
# because static drop scales with current.
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

[timing]
# Crossings between clk and ring_clk, and the asynchronous resets, are
# bounded by one core clock period.
max_delay_ns = 8.695

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["sp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 50

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# Sustained throughput: one 512-bin frame every 1,024 core cycles.
[[goal]]
figure = "bench_frame_cycles"
max = 1024

# Worst latency from an accepted last-frame beat to its result at the east edge.
[[goal]]
figure = "bench_result_latency_cycles"
max = 16

# OUTLINE
# Fixed at RTL freeze: the frozen cells and macros at 53% of the core, aspect
# 2:1, die 3039.36 x 1549.80 um.
[[goal]]
figure = "die_area_um2"
max = 4710500

# SUPPLY TAPS
# The chip's TopMetal2 straps land on five TopMetal1 taps per rail: VDD at 10,
# 50 and 90% of the width on the north edge and at 30 and 70% on the south
# edge, VSS mirrored.
[power]
sources.VDD = [["TopMetal1", 301.94, 1536.93], ["TopMetal1", 1524.68, 1536.93], ["TopMetal1", 2735.42, 1536.93],
               ["TopMetal1", 906.81, 12.87], ["TopMetal1", 2129.55, 12.87]]
sources.VSS = [["TopMetal1", 301.94, 9.37], ["TopMetal1", 1524.68, 9.37], ["TopMetal1", 2735.42, 9.37],
               ["TopMetal1", 906.81, 1540.43], ["TopMetal1", 2129.55, 1540.43]]
