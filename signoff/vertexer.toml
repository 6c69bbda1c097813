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


# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rec_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "s_axi_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Functional ports in shift mode, at the tester's share
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in functional mode, at 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
