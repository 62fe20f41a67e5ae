# evp_160: the specification's limits for the 160 MHz speed grade of the event processor block
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_slew_ns = 0.9                  # data nets; clock paths are held to 0.35 ns by the project's own check
max_delay_ns = 6.0                 # crossings and asynchronous inputs, under one core period

# Functional clocks: setup uncertainty is 3% of the period, hold uncertainty 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Digitizer: 4.64 ns outside the block, as at 140 MHz, since its flops and the wires across the ADC array do not speed up
[[timing.port]]
name = "dig_*"
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]

# Serializer: 40% of the link period
[[timing.port]]
name = "ser_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB: 50% of the APB period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan shift: half the tester period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Neighbours on the die drive and load every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained rate with 8 lanes, from the workload run: 20.0 M events/s at 160 MHz
[[goal]]
figure = "bench_cycles_per_event"
max = 8.0

# Last accepted beat to FIFO write, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 48

# The outline of evp, frozen with the RTL: die of 2230.56 x 1417.02 um
[[goal]]
figure = "die_area_um2"
max = 3160750

