# Botein-RTU slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 26,000-cell estimate
cells = 52000

# 0.8% of the 3% static drop budget, the rest is the top's
[limits]
ir_drop_pct = 0.8

# slice signals and supplies stay on M1-M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the drop analysis
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 5.0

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

# outline at RTL freeze: the first synthesis's 6,739 um2 of cells and 4,254 um2 of SRAM at 56% utilization
# give a core of 19,630 um2, and one row above and below it is the die's margin
[[goal]]
figure = "die_area_um2"
max = 19750
