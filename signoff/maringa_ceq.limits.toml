# Maringa-CEQ sign-off limits, from the requirements
kind = "block"
kit = "ihp-sg13g2"
# Ceiling at twice the planned estimate of 42,500 cells at four lanes
cells = 85000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 36 times the chip rate, at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.22]

# Configuration ring clock, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.22]

# Scan shift on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Sample input from the front end alongside
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"

# Chip output and ready, across the modem
[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 50

# Ring ports, half the ring period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.667]
output_ns = [0.0, 16.667]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_slip_cycles"
max = 36

# Outline fixed at the RTL freeze: 1,959.36 by 1,515.78 um, 1.3:1 at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2970000
