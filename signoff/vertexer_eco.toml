# ECO 1 sign-off configuration: release 1.1 with the jet seed threshold
include = ["signoff/vertexer.limits.toml", "signoff/vertexer_common.toml"]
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

# Threshold written between events and inside them, and byte access to it
[[extra_bench]]
top = "vertexer_seed_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_seed_tb.sv"]
plusargs = ["+test=changed", "+test=mid_event", "+test=bytes"]
