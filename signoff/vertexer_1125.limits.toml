# Macroom-VTX sign-off limits of the 1.125 GHz grade, from the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 27,000 cells, as corrected from the first synthesis
cells = 54000

# Functional clocks: 1.125 GHz core, AXI divided by two
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.008, 0.056]

# Scan shift at 200 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.056]

# Lanes from the abutting track finder, ready back to it
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Record to the output formatter across the die
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Scan ports, 40% of the shift period to the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for IR analysis, scaled with the clock from 3 and 5 mW
[power.macro_mw]
fakeregfile_64x64 = 3.2
fakeregfile_128x64 = 3.2
fakeram_256x128 = 5.3

# One 512-track event every 340 cycles, sustained
[[goal]]
figure = "bench_event_interval_cycles"
max = 340

# Record ends at most 520 cycles after the event's last track
[[goal]]
figure = "bench_record_latency_cycles"
max = 520

# Frozen outline: 1.4:1 at 52% utilization of the frozen netlist,
# core 162.702 x 116.1 um, die 165.942 x 119.340 um
[[goal]]
figure = "die_area_um2"
min = 19800
max = 19807
