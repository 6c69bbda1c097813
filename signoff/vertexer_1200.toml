# Sign-off configuration of the 1.2 GHz derivative: release 1.2's function at 833 ps
include = ["signoff/vertexer_1200.limits.toml", "signoff/vertexer_1200_common.toml"]
name = "vertexer_1200"
design = "designs/vertexer_1200.json"
patience = 3

# The layout to judge, the final one unless another DEF is given
[vars]
layout = "build/d1200/final/vertexer.def"

[files]
synth = "build/d1200/synth/vertexer.v"
def = "$layout"
gds = "build/d1200/final/vertexer.gds"

# Released runs beyond the twelve that the design lists
[[extra_bench]]
top = "vertexer_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "build/d1200/tb/vertexer_tb.sv"]
plusargs = ["+test=partial_skew", "+test=jet_wrap", "+test=axi_apart", "+test=reset_idle"]

# Released case runs and the threshold cases
[[extra_bench]]
top = "vertexer_case_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "build/d1200/tb/vertexer_case_tb.sv"]
plusargs = ["+case=empty_events", "+case=empty_events +ready_random +seed=3",
            "+case=reset_flags +reset_after=336", "+case=reset_flags +reset_after=486",
            "+case=reset_flags +reset_after=642 +reset_again=40", "+case=wrap_edges",
            "+case=seed_min_zero", "+case=seed_min_equal", "+case=seed_min_between", "+case=seed_min_above"]

# Threshold written between events and inside them, each reset alone, and
# byte access to it
[[extra_bench]]
top = "vertexer_seed_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "build/d1200/tb/vertexer_seed_tb.sv"]
plusargs = ["+test=changed", "+test=mid_event", "+test=axi_reset", "+test=core_reset", "+test=bytes"]

# Lane runs of the derivative: readies in a core reset's first cycle, each
# admission condition, a 256th beat without last, short events behind full
# ones, a last beat held while the other lane runs ahead, a lane that ends
# first with its ready kept at 1, each reset alone with an access after it,
# threshold writes around events, hits on one word at each forwarding
# distance of the fills, a last beat at a lead of 7, latency after a record
# port stall, and STATUS busy around a record's last beat
[[extra_bench]]
top = "vertexer_lane_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "d1200/tb/vertexer_lane_tb.sv"]
plusargs = ["+test=reset_hold", "+test=admission", "+test=beat_256", "+test=short_after_full", "+test=last_held",
            "+test=ended_first", "+test=reset_core", "+test=reset_axi", "+test=seed_min", "+test=forwarding",
            "+test=lead_last", "+test=stall_latency", "+test=busy_gap"]
