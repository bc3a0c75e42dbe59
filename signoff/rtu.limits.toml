# Botein-RTU top: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice the 15,000-cell estimate
cells = 30000

# 2.2% of the 3% static drop budget, the rest is the slice's
[limits]
ir_drop_pct = 2.2

# top signals up to M7, power mesh on M8-M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# register clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ray input
[[timing.port]]
name = "ray_in_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# node request
[[timing.port]]
name = "node_req_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# node response
[[timing.port]]
name = "node_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# leaf work
[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# t-max update
[[timing.port]]
name = "tmax_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# register port, on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks included: driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of the workload run, 80% of the one-lane peak of 8,000
[[goal]]
figure = "bench_box_tests_per_kcycle"
min = 6400

# outline at RTL freeze: four slice columns with channels of at most 10 um, two rows along the spine
[[goal]]
figure = "die_area_um2"
max = 206000
