kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # planned size; synthesis counts about 62,400 at two lanes

[limits]
ir_drop_pct = 3                  # static drop on each rail

[timing]
max_slew_ns = 0.75               # core-net transition, flight-parts review
max_delay_ns = 7.5               # asynchronous reset inputs, one core period

# CLOCKS
[[timing.clock]]
name = "aclk"                    # AXI clock on port s_axi_aclk, clk divided by two, same edges
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk"                     # core clock, 133 MHz
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"                       # scan shift, 25 MHz, every clock; hold uncertainty from the flight-parts review
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "adc_*"                   # ADC samples and valid, west edge
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "lo_*"                    # LO tuning word, valid and ready, north edge
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ho_*"                    # phase-loop handoff, east edge
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "s_axi_*"                 # AXI4-Lite on aclk, south edge
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "irq"                     # interrupt on aclk, south edge
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"                       # all other ports: half a core period
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]
driver = "sg13g2_buf_4"
load_ff = 15

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # power grid on Metal5 and TopMetal1

# GOALS
[[goal]]
figure = "bench_max_record_cycles"       # FIGURE record_cycles, one 1,024-sample record
max = 512

[[goal]]
figure = "bench_max_fll_latency_cycles"  # FIGURE fll_latency_cycles, ADC port to LO port
max = 8

[[goal]]
figure = "macro_area_um2"                # two 256x64 single-port and five 256x32 two-port SRAMs
min = 667000

[[goal]]
figure = "die_area_um2"                  # outline at 53% utilization, fixed at RTL freeze
max = 2900000

# METAL-ONLY CHANGE: SPARES ARE RECONNECTED, NO CELL IS ADDED, REMOVED, RESIZED OR MOVED
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
