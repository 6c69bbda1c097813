# Vertexer sign-off settings shared by release 1.1 and ECO 1
# clk and axi_clk are one synchronous system, axi_clk divided outside with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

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
modes = ["func", "shift"]
reason = "both resets are asynchronous at the pin and pass a two-stage synchronizer in their own domain, in shift mode as in the functional one, since the shift-mode constraints time scan_en"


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

# The scan chain that passes from clk to axi_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the data where a scan chain passes from clk flops to axi_clk flops, so that shift needs no hold margin between the two trees"

# Track word bits that the vertexer does not use
[[allow]]
what = "unread_input"
names = [
  "lane0_data[76]", "lane0_data[77]", "lane0_data[78]", "lane0_data[79]",
  "lane0_data[80]", "lane0_data[81]", "lane0_data[82]", "lane0_data[83]",
  "lane0_data[84]", "lane0_data[85]", "lane0_data[86]", "lane0_data[87]",
  "lane0_data[88]", "lane0_data[89]", "lane0_data[90]", "lane0_data[91]",
  "lane0_data[92]", "lane0_data[93]", "lane0_data[94]", "lane0_data[95]",
  "lane1_data[76]", "lane1_data[77]", "lane1_data[78]", "lane1_data[79]",
  "lane1_data[80]", "lane1_data[81]", "lane1_data[82]", "lane1_data[83]",
  "lane1_data[84]", "lane1_data[85]", "lane1_data[86]", "lane1_data[87]",
  "lane1_data[88]", "lane1_data[89]", "lane1_data[90]", "lane1_data[91]",
  "lane1_data[92]", "lane1_data[93]", "lane1_data[94]", "lane1_data[95]"
]
reason = "bits 95:76 of the track word carry d0 and the hit pattern, which the finder sends for other consumers and the vertexer does not read"

# AXI bits that no register uses
[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "address bits 1:0 are ignored, and no register has a field in data bits 31:16, so their byte strobes and data are not read"

# Power and IR
# The block is fed over its own supply pins, every M9 strap of each rail.
# The top's bumps and its drop down to those straps are the chip's.
[power]
