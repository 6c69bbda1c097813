# Sign-off configuration of the 1.125 GHz grade: release 1.2 with ECO 2 and threshold-voltage swaps
include = ["signoff/vertexer_1125.limits.toml", "signoff/vertexer_1125_common.toml"]
name = "vertexer_1125_eco2"
design = "designs/vertexer_1125_eco2.json"
patience = 3

# The layout to judge, the final one unless another DEF is given
[vars]
layout = "build/grade1125/final/vertexer.def"

[files]
synth = "build/eco2/synth/vertexer.v"
def = "$layout"
gds = "build/grade1125/final/vertexer.gds"

# Released runs beyond the twelve that the design lists
[[extra_bench]]
top = "vertexer_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_tb.sv"]
plusargs = ["+test=partial_skew", "+test=jet_wrap", "+test=axi_apart", "+test=reset_idle"]

# Released case runs and the threshold cases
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

# ECO 2's layout, kept but for threshold-voltage swaps
# A swap changes a cell's master within its footprint and pins, which the
# logic keep counts as a size change, so no cell, wire or via may differ.
[frozen]
start = "build/eco2/final/vertexer.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the grade shares the placement, clock tree and metal of release 1.2 with ECO 2, and differs only in threshold-voltage implants"

# Own targets of the grade, set from its trial before the swaps: the
# failing paths of ECO 2's layout at the grade's clocks hold 410 cells that
# are not yet SLVT and launch from 26 flip-flops, a swap is a size change in
# place, and nothing is added, removed, moved or rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 440

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
