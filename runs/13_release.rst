Release 1.0
===========

Release 1.0 is commit 81dc137. Its run went from a clean checkout of that
commit, with a fresh build folder, through every stage to GDS, the whole
sign-off and every own check (``make signoff THREADS=8 FLOW_THREADS=8``,
34 minutes), then built the hand-off views (``make handoff THREADS=4``,
6.5 minutes) and ran sign-off with the release bars
(``signoff run signoff/vertexer.toml --release --out build/signoff-release``,
20 minutes) beside it. The figures of the whole sign-off run are
in ``runs/signoff.csv``.

A run of the commit before the last clock-tree change (2ec0018, run "Second
closure") had already given SIGNOFF PASS, with the clock report at 47.7 ps
across both trees. The release run adds the memories' own clock branch.

Layout
------

::

    flow: cells and macros take 52.1% of the core, target 52%
    flow: 29987 cells placed, utilization 54.2% with taps and macros
    flow: 32055 cells, 2068 added, 1411 of them for hold
    flow: 9 gcells over the adjusted capacity, 0 over the full capacity
    flow: 0 routing violations
    flow: eco_routed setup WNS 6.7 ps at SS, hold WNS 1.0 ps at FF
    flow: 32791 cells, 5670.8 um2 of cells and taps, 239666 fill cells

Nothing failed at the ECO stage, so it copied the routed database through.
The 52.1% is the share of the frozen core that the synthesized netlist
takes as scan flip-flops with the macros. The 54.2% adds the taps and port
buffers at placement, before the tree and hold buffers.

Whole sign-off
--------------

::

    PASS  slack        36 of 36 items, setup +22.1 ps at SS, hold +8.9 ps at FF
    PASS  clocks       16 of 16, port skew 9.5 ps at SS (at most 47.05)
    PASS  ir           drop/VDD 1.5197 %, drop/VSS 1.351 % (at most 3)
    PASS  goals        event interval 298, latency 486, die 19,804 um2
    PASS  coverage     lines 99.726 %, branches 99.669 %
    PASS  mutants      29 of 30, and 18 of 20 in control
    PASS  drc, lvs     memories as black boxes from their LEF
    SIGNOFF PASS vertexer: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlist
     - 40 of 40 chains shift (192 to 193 flip-flops)
   * - Four-state reset, routed netlist
     - 9 of 9 control outputs known after reset
   * - SLVT share
     - 7.6% (limit 32%)
   * - Gated flip-flops
     - 99.4% (limit 92%)
   * - Clock report
     - 21.5 ps at SS, 22.6 ps at TT and 26.4 ps at FF across both trees (limit 30 ps)
   * - Floorplan check
     - pass, frozen outline, 864 of 2,593 M7 tracks free
   * - Power at TT, routed netlist with sign-off's TT wires
     - idle 12.9% (limit 15%), pass. 30% occupancy 65.7% (limit 50%), fail

::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.621      2.695      0.041      7.357   100.0%
    partial               5743        30.0%      2.999      1.790      0.041      4.831    65.7%
    idle                  2999            -      0.458      0.457      0.037      0.952    12.9%

    clock trunk, root to the first gates               0.809     0.809     0.809

The trunk rose from 0.61 mW in the run "First closure" to 0.81 mW, because
the memories' clock branch adds 31 buffers that run whenever the clock does.
At 30% occupancy the trunk, the jet search (0.56 mW), the peak scan
(0.28 mW) and the event controller (0.22 mW) cost the same as at full load,
1.87 mW or a quarter of it. The ratio stays open in ``signoff/pending``
after three attempts (run "Power RTL").

Hand-off
--------

``make handoff`` built every view into ``build/handoff/`` and its own check
found no fault::

    handoff: LEF: 165.942 x 119.34 um, 520 signal pins on their edges, supply pins on M8 and M9
    handoff: LEF: 108 M7 stripes, 864 of 864 tracks in them free over the whole height
    handoff: vertexer_SS.lib: 520 pins, 482 setup and hold checks, 426 clock-to-output arcs
    handoff: vertexer_FF.lib: 520 pins, 482 setup and hold checks, 426 clock-to-output arcs
    handoff: vertexer_SS.spef: 34576 nets
    handoff: vertexer_scan.json: 40 chains, 7701 flip-flops
    handoff: 0 faults in build/handoff

The timing models were read back by the static timer with propagated
clocks and the 5% derates, and compared with the block's own timing from
the routed design and the same SPEF (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``lane0_data[0]`` setup
     - 4.9
     - 4.9
     - -27.6
     - -27.6
   * - ``lane1_valid`` setup
     - -16.0
     - -16.1
     - -34.9
     - -35.0
   * - ``s_axi_wdata[0]`` setup
     - -81.1
     - -81.2
     - -57.9
     - -58.0
   * - ``lane0_data[0]`` hold
     - 151.1
     - 151.1
     - 104.1
     - 104.1
   * - ``clk`` to ``rec_data[0]``, late
     - 430.8
     - 430.3
     - 238.6
     - 238.3
   * - ``clk`` to ``rec_valid``, late
     - 485.5
     - 484.9
     - 287.5
     - 287.3
   * - ``axi_clk`` to ``s_axi_rdata[0]``, late
     - 450.0
     - 449.7
     - 235.0
     - 234.8

The largest difference is 0.6 ps at SS and 0.3 ps at FF. The power report
of the views comes from the same power script with the views' own TT SPEF,
so its figures differ slightly from the sign-off run's.

Release bars
------------

::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS vertexer: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults

The release bars pass, and the record check finds the release run's figures
equal to those that ``make signoff`` wrote to ``runs/signoff.csv``. The
sign-off command judges only its own checks, so the open power ratio, which
the project's own script measures, does not reach its verdict. The block is
not signed off, because the requirements count a design as signed off only
when the sign-off run passes and every own script passes too.

Not run
-------

The memories are black boxes in DRC and LVS, and their timing and power
come from typical-only models, so those figures are estimates. The Liberty
models were read back by the static timer in this run, but not placed in a
top. Dynamic IR drop, electromigration and crosstalk were not analysed.
