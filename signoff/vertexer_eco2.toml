# ECO 2 sign-off configuration: release 1.2 with the lane lead, admission and busy repairs
include = ["signoff/vertexer.limits.toml", "signoff/vertexer_common.toml", "signoff/vertexer_eco2_frozen.toml"]
name = "vertexer_eco2"
design = "designs/vertexer_eco2.json"
patience = 3

# The layout to judge, the final one unless a stage's DEF is given
[vars]
layout = "build/eco2/final/vertexer.def"

[files]
synth = "build/eco2/synth/vertexer.v"
def = "$layout"
gds = "build/eco2/final/vertexer.gds"

# Released runs beyond the twelve that the design lists
[[extra_bench]]
top = "vertexer_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_tb.sv"]
plusargs = ["+test=partial_skew", "+test=jet_wrap", "+test=axi_apart", "+test=reset_idle"]

# Released case runs, and the threshold cases on the same testbench
[[extra_bench]]
top = "vertexer_case_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_case_tb.sv"]
plusargs = ["+case=empty_events", "+case=empty_events +ready_random +seed=3",
            "+case=reset_flags +reset_after=336", "+case=reset_flags +reset_after=486",
            "+case=reset_flags +reset_after=642 +reset_again=40", "+case=wrap_edges",
            "+case=seed_min_zero", "+case=seed_min_equal", "+case=seed_min_between", "+case=seed_min_above"]

# Threshold written between events and inside them, each reset alone, and
# byte access to it
[[extra_bench]]
top = "vertexer_seed_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_seed_tb.sv"]
plusargs = ["+test=changed", "+test=mid_event", "+test=axi_reset", "+test=core_reset", "+test=bytes"]


# The repairs, each in a run of its own
[[extra_bench]]
top = "vertexer_repair_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_repair_tb.sv"]
plusargs = ["+test=lead_last", "+test=stall_latency", "+test=busy_gap"]

# Own targets of the ECO, set from the patch before its repair rounds: the
# cones copy about 50 gates and one register, repair adds a few buffers on
# the lanes' ready paths, 2 gates of the old cones and 448 write-mask ties
# go, no cell of release 1.2 is downsized and a driver near its slew limit
# may take the next size in place, no cell of release 1.2 moves, and each
# new or resized cell reroutes about two nets.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_resized"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
