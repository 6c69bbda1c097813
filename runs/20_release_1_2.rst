Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, built and signed off from commit
99356e1. Its run went from a clean checkout with a fresh build folder on
this machine, at eight threads:

- ``make signoff`` at commit 95b3df9 rebuilt release 1.1 from the frozen
  scripts, signed it off and ran its own checks, then made ECO 1 and
  signed it off. The ECO failed sign-off's clock slew, the own clock
  report and the floorplan check. After the fixes, ``make signoff`` ran
  again at commit f987bdd and the ECO passed sign-off and every own check
  but power, but its hand-off models then showed port timing that area
  recovery had moved. The fixes up to commit 99356e1 are listed under
  "Failures on the way" in the run "ECO 1". Release 1.1's stages were not
  rebuilt after the first run: their inputs did not change, and each stage
  is redone only when the content of its inputs changes.
- At commit 99356e1, ``make eco1-gds`` made the ECO from its patch on,
  and ``make signoff-release`` signed release 1.1 off again beside it.
  These are the two halves of ``make signoff``, run side by side; then
  ``make eco1-signoff`` gave the ECO's whole sign-off and its own checks.
- ``make eco1-handoff`` built the hand-off views of the ECO layout, and
  ``signoff run signoff/vertexer_eco.toml --release --out
  build/signoff-eco-release`` ran the release bars on the same build.
- ``make eco1-seed`` ran the threshold cases and testbench on the patched
  RTL in both simulators, each case also with a wrong threshold.
- ``make handoff`` rebuilt release 1.1's hand-off views, to compare the
  two releases' timing models.

Release 1.1
-----------

Release 1.1's database came out as in the run "Release 1.1": the same
cell counts, slacks and power at every stage, and the same sign-off
record (its rows in ``runs/signoff.csv`` did not change)::

    flow: 34660 cells, 5856.0 um2 of cells and taps, 233726 fill cells
    flow: eco_routed setup WNS 0.4 ps, TNS 0.0 ps at SS, hold WNS 6.7 ps, TNS 0.0 ps at FF
    SIGNOFF PASS vertexer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    partial               5743        30.0%      2.547      1.411      0.041      3.999    55.8%

Its own checks at commit 99356e1 gave the same results as in release 1.1:
40 of 40 chains shift, 9 of 9 outputs known after reset, SLVT 7.6%, gated
flip-flops 99.5%, 16.7 / 18.1 / 21.3 ps across both trees at SS / TT /
FF, floorplan check pass at 55.0%, idle 9.1% and 30% occupancy 55.8%, the
one check that fails (``make signoff-release`` ends with "1 part(s)
failed", the power check).

ECO 1
-----

The run "ECO 1" gives the ECO's stages, its sign-off and its own checks.
In short: 323 cells added, 124 removed, 1,118 resized and none moved,
3,223 nets rerouted; setup +21.2 ps at SS and hold +4.4 ps at FF in
sign-off; power 3.984 of 7.131 mW at 30% occupancy (55.9%, open); net
placed area -0.69 um2, so the floorplan check passes at 55.0%.

Release bars
------------

The run with the release bars on the ECO's configuration, on the same
build and with the figures that the whole sign-off had recorded::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS vertexer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the extra testbenches (the case testbench with the
threshold cases, and the threshold testbench) do not count, so coverage
is that of the locked testbench alone: 99.6% of lines and 98.9% of
branches of the patched RTL, against 99.7% and 99.4% with them. The
mutants gave the same 27 of 30 and 17 of 20, with the same survivors as
release 1.1 (13, 20, 21; 91, 99, 102).

Hand-off
--------

``make eco1-handoff`` built every view into ``build/eco1/handoff/``, and
its own check found no fault::

    handoff: LEF: 165.942 x 119.34 um, 520 signal pins on their edges, supply pins on M8 and M9
    handoff: LEF: 108 M7 stripes, 864 of 864 tracks in them free over the whole height
    handoff: vertexer_SS.lib: 520 pins, 482 setup and hold checks, 426 clock-to-output arcs
    handoff: largest difference at SS: 0.7 ps
    handoff: largest difference at FF: 0.3 ps
    handoff: vertexer_scan.json: 40 chains, 7856 flip-flops
    handoff: 0 faults in build/eco1/handoff

The timing models agree with the block's own timing within 0.7 ps.
``make handoff`` rebuilt release 1.1's views beside them, and
``scripts/compare_liberty.py`` compared the two releases' models arc by
arc (705 arcs in each, none in only one)::

    compare_liberty: hold_rising: scan_in[16] +4.9, scan_in[15] +2.2, scan_in[37] +2.1, scan_in[39] +2.0
    compare_liberty: setup_rising: scan_in[16] -5.5, scan_in[37] -2.2, scan_in[15] -2.1, lane0_data[37] -2.1
    compare_liberty: rising_edge: rec_data[30] +17.3, lane1_ready -9.4, s_axi_arready -8.9, lane0_ready -7.0
    compare_liberty: minimum_period: axi_clk +405.4, clk +5.6

(SS; at FF the largest are +2.4 ps of hold at ``scan_in[16]`` and +7.4 ps
of clock-to-output at ``rec_data[30]``.) The lane inputs still need about
173 ps of hold at SS and 125 ps at FF, as the integration notes give.
``rec_data[30]`` is the flip-flop that the scan chains' new boundary moved
to another chain, whose next flip-flop sits 6.4 um away where the lockup
latch beside it had been. The models' ``axi_clk`` minimum period grew from 1,276
to 1,682 ps at SS, within the clock's 1,882 ps; which path sets it was
not traced.

What was not run
----------------

- The threshold cases and the threshold testbench ran on the patched RTL
  (sign-off's coverage and mutant runs, and ``make eco1-seed``), not on the
  ECO netlist. The netlist is tied to that RTL by sign-off's equivalence
  (every register, output and macro input proved) and by the locked
  testbench's gate-level runs.
- No whole ``make signoff`` ran end to end at commit 99356e1: its two
  halves ran as their own targets, as said above.
- Release 1.1's hand-off views were rebuilt only for the comparison; its
  release bars were not run again.
