# Vertexer sign-off configuration
include = ["signoff/vertexer.limits.toml", "signoff/vertexer_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/vertexer.v"
def = "build/final/vertexer.def"
gds = "build/final/vertexer.gds"

# Runs beyond the twelve that design.json may list: null fields under skew,
# zero-word skipping in the jet search, AXI writes apart, reset while idle
[[extra_bench]]
top = "vertexer_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_tb.sv"]
plusargs = ["+test=partial_skew", "+test=jet_wrap", "+test=axi_apart", "+test=reset_idle"]

# Case testbench: empty and failing events, a core reset after heavy row-0
# tracks and again in the memory clear, seeds and peaks at the phi wrap and
# the histogram edges
[[extra_bench]]
top = "vertexer_case_tb"
files = ["sim/macros/fakeregfile_64x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeram_256x128.v",
         "tb/vertexer_case_tb.sv"]
plusargs = ["+case=empty_events", "+case=empty_events +ready_random +seed=3",
            "+case=reset_flags +reset_after=336", "+case=reset_flags +reset_after=486",
            "+case=reset_flags +reset_after=642 +reset_again=40", "+case=wrap_edges"]
