# ECO 1 sign-off configuration: release 1.1 with the jet seed threshold
include = ["signoff/vertexer.limits.toml", "signoff/vertexer_common.toml", "signoff/vertexer_eco_frozen.toml"]
name = "vertexer_eco"
design = "designs/vertexer_eco.json"
patience = 3

# The layout to judge, the final one unless a stage's DEF is given
[vars]
layout = "build/eco1/final/vertexer.def"

[files]
synth = "build/eco1/synth/vertexer.v"
def = "$layout"
gds = "build/eco1/final/vertexer.gds"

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


# Own targets of the ECO, set from the patch before its run: the cones copy
# 311 gates and 9 registers and clock gates, the gate gets one clock
# buffer, repair may add a few buffers, the old cones' gates go, area
# recovery downsizes about one cell for each 0.015 um2 of the 25 um2 that
# the patch exceeds its budget of 0.3 um2 by (specification, section "Area
# budget"), no released cell moves, and each new or resized cell reroutes
# about two nets.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000
