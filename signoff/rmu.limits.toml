# ----------------------------------------------------------------------
# rmu.limits.toml : remap unit sign-off limits, stepping A
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling on the synthesized size: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct   = 3.0
clock_slew_ps = 60

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 2.0
fakeram7_128x64 = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 1.25

[[timing.clock]]
name      = ["fabric_clk"]
modes     = ["func"]
period_ns = 1.00

[[timing.clock]]
name      = ["core_clk", "fabric_clk"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.005, 0.040]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Fabric link, on the fabric clock
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Table request and response link
[[timing.port]]
name      = ["tbl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.550]

# Element request link
[[timing.port]]
name      = ["el_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.500]

# Events and test ports in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained hit workload: lines per 1,000 core cycles in its steady window
[[goal]]
figure = "bench_hit_lines_per_kcycle"
min    = 1000

# Longest uncontended hit, FIFO read to element request
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 9

# Outline fixed at RTL freeze: die 330.21 x 166.32 um, 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 54921
