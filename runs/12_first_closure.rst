First closure run
=================

The first ``make signoff`` after the power, grid, clock-tree and ECO work ran
from a clean checkout of commit d7f3565 with a fresh build folder
(``make signoff THREADS=8 FLOW_THREADS=8``, 35 minutes from synthesis to the
last own check). It gathered the gated RTL, the frozen outline, the M8 and M9
mesh, the tree stage's estimate from the extraction rules and the ECO stage
for the first time.

::

    flow: cells and macros take 52.1% of the core, target 52%
    flow: 29987 cells placed, utilization 54.2% with taps and macros
    flow: 4 gcells over the adjusted capacity, 0 over the full capacity
    flow: 0 routing violations
    flow: eco_routed setup WNS 1.0 ps at SS, hold WNS 8.7 ps at FF
    flow: 33179 cells, 5712.6 um2 of cells and taps

    PASS  slack        36 of 36 items, setup +33.2 ps, hold +8.1 ps
    PASS  ir           drop/VDD 1.8747 %, drop/VSS 1.8874 % (at most 3)
    PASS  goals        die_area_um2 19,804
    PASS  mutants      survivors 29 (all), 93 and 103 (control)
    FAIL  clocks       port_skew/func/SS/clk: 0.049505 ns (at most 0.04705),
                       u_sync_rst.q$_DFF_P_/CLK at 0.3194, mean 0.2699
    SIGNOFF FAIL vertexer (not signed off): 26 passed; failed: clocks

The own checks gave 40 of 40 chains shifting, 9 of 9 control outputs known
after reset, 8.3% SLVT, 99.4% of flip-flops gated, and the floorplan check
passed. The clock report failed at 61.4 ps at SS, and the power script
passed idle at 11.5% and missed 30% occupancy at 65.6%.

Causes
------

The unit gates left only 43 flip-flops on the ungated ``clk`` trunk, among
them the first stage of the core reset synchronizer, whose D is the
``rst_n`` port. The tree builder balanced each such sink against the later
leaves behind the unit gates with a delay chain of its own, and put the
synchronizer 50 ps after the registers' mean at SS, over sign-off's 5% of
the period for a port register. The clock report's 61.4 ps is the same
flip-flop against the earliest register.

The power check of ``make signoff`` ran without parasitics, because the
target passed no SPEF to it, so its figures (6.508 mW at full load) were
lower than the routed netlist's with wires. The target now passes the
typical extraction of the sign-off run.

What followed
-------------

The tree stage now moves each ungated leaf buffer whose registers miss the
clock's mean by more than 5 ps to a trunk net near the mean, once the
memories are hung (run "Clock trees", section on the trunk registers). On
the same placement, sign-off's port skew went from 49.5 to 37.0 ps at SS and
passes, while the clock report still read 49.1 ps across both trees. The 30%
occupancy ratio had three attempts (run "Power RTL") and stays open with its
figure and cause.
