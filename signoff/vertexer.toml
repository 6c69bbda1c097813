# Vertexer sign-off configuration
include = "signoff/vertexer.limits.toml"
design = "design.json"
patience = 3
# clk and axi_clk are one synchronous system, axi_clk divided outside with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/vertexer.v"
def = "build/final/vertexer.def"
gds = "build/final/vertexer.gds"

[[mode]]
name = "func"
sdc = ["constraints/vertexer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertexer_shift.sdc"]

# Own models of the kit macros, with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-stage synchronizer in their own domain"

