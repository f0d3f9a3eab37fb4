# Babbitt-LAP sign-off configuration of the functional ECO on release 1.0 (release 1.1). Same limits and settings
# as release 1.0; the design is the patched copy of the RTL and testbench that make writes to build/eco/src.
include = ["signoff/lap.limits.toml", "signoff/lap-block.toml", "signoff/lap-eco1-frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/lap.v"
def = "build/eco/layout/eco1_final.def"
gds = "build/eco/layout/eco1_final.gds"

# Release 1.0's routed database is the start. Pins, their edges and order, the outline and every placed cell stay,
# except those that signoff/lap-eco1-frozen.toml lists, which scripts/eco_frozen.py writes from the ECO's change
# report: the gates of the replay drain's old cones that the ECO removed, five registers of the write pointer that
# synthesis named for another flop type, and the neighbours that legalization moved to seat the new gates.
[frozen]
start = "build/layout/12_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO of the replay drain: its old gates are removed, and cells beside its new gates are moved by at most a few rows to legalize them"

# The two misses of release 1.0 that the ECO fixes, on figures that the testbench prints
[[goal]]
figure = "bench_buffer_random_drops"
max = 0

[[goal]]
figure = "bench_buffer_random_trains_per_kcycle"
min = 2000

[[goal]]
figure = "bench_replay_queue_peak"
min = 32

[[goal]]
figure = "bench_replay_drain_edges"
max = 10
