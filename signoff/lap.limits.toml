# Babbitt-LAP sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the slow corner, with the specified macro powers
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# register port clock, asynchronous to the core clock
[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# L1D returns, hop data and hop request ready
[[timing.port]]
name = ["ldret*", "hopdat_*", "hopreq_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

# hop request
[[timing.port]]
name = ["hopreq_valid", "hopreq_addr", "hopreq_size", "hopreq_id"]
modes = ["func"]
output_ns = [0.0, 0.5]

# AGU
[[timing.port]]
name = ["agu*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# verify
[[timing.port]]
name = ["vfy*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# issue
[[timing.port]]
name = ["iss*"]
modes = ["func"]
input_ns = [0.0, 0.6]

# retire
[[timing.port]]
name = ["rtr*"]
modes = ["func"]
input_ns = [0.0, 0.65]

# replay
[[timing.port]]
name = ["rpl_*"]
modes = ["func"]
output_ns = [0.0, 0.68]

# register port
[[timing.port]]
name = ["rp_req", "rp_we", "rp_addr", "rp_wdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rp_ack", "rp_rdata"]
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained throughput of the workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3000

[[goal]]
figure = "bench_hops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_trains_per_kcycle"
min = 2000

# outline fixed at RTL freeze: 1.2 times as tall as wide, 53% starting utilization outside the keep-out
[[goal]]
figure = "die_area_um2"
max = 44850
