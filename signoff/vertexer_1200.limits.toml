# Macroom-VTX sign-off limits of the 1.2 GHz derivative, from the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the derivative's estimate of 30,000 cells
cells = 60000

# Functional clocks: 1.2 GHz core, AXI divided by two
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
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

# Lanes from the abutting track finder, both readies back to it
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
fakeregfile_64x64 = 3.4
fakeregfile_128x64 = 3.4
fakeram_256x128 = 5.7

# One 512-track event every 340 cycles, sustained
[[goal]]
figure = "bench_event_interval_cycles"
max = 340

# Record ends at most 520 cycles after the event's last track
[[goal]]
figure = "bench_record_latency_cycles"
max = 520

# Frozen outline: 1.4:1 at 52% utilization of the frozen netlist,
# core 170.586 x 121.770 um, die 173.826 x 125.010 um
[[goal]]
figure = "die_area_um2"
min = 21726
max = 21734
