# orthez_mcd: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram7_128x64 = 1.5

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ingress, west
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# egress, east
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# wqe requests, east, fab_clk
[[timing.port]]
name = "wqe_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# host write bus feedthrough, north to south
[[timing.port]]
name = "ft_in_*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "ft_out_*"
modes = ["func"]
output_ns = [0.0, 0.455]

# first copy descriptor, idle block
[[goal]]
figure = "bench_first_copy_cycles"
max = 11

# sustained 1,024-byte packets to four QPs
[[goal]]
figure = "bench_egress_cycles_per_packet"
max = 136

# outline at RTL freeze: 289.44 x 146.88 um die, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42520
