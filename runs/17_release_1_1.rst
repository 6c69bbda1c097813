Release 1.1
===========

Release 1.1 is commit 0f1b728. Its run went from a clean checkout of that
commit, with a fresh build folder, through every stage to GDS, the whole
sign-off and every own check (``make signoff THREADS=8``, 47 minutes on a
shared machine), then built the hand-off views (``make handoff THREADS=4``)
and ran sign-off with the release bars
(``signoff run signoff/vertexer.toml --release --out build/signoff-release``)
beside it. The whole sign-off recorded its figures in ``runs/signoff.csv``.

The layout is the one of the run "Power changes of release 1.1" to the
cell: the flow gave the same slacks, cell counts and power at every stage.
A third run of the same commit to the tree stage at four threads
(``make cts-estimate THREADS=4 FLOW_THREADS=4``) also gave the same
placement and the same tree-stage power to the microwatt, so runs of one
commit do not spread. Layouts of one RTL with different tree settings do:
the three memory-gate placements of the run "Clock tree power" differed by
0.08 mW at full load and 0.1 point of the ratio, and a gain below that was
counted as none.

Layout
------

::

    flow: cells and macros take 53.0% of the core, target 52%
    flow: 31567 cells placed, utilization 55.0% with taps and macros
    flow: 33952 cells, 2385 added, 1404 of them for hold
    flow: cts memory gate enables setup 39.8 ps, hold 205.2 ps
    flow: 1 gcells over the adjusted capacity, 0 over the full capacity
    flow: 0 routing violations, listed in build/place/reports/route_drc.rpt
    flow: eco_routed setup WNS 0.4 ps, TNS 0.0 ps at SS, hold WNS 6.7 ps, TNS 0.0 ps at FF
    flow: 34660 cells, 5856.0 um2 of cells and taps, 233726 fill cells

Nothing failed at the ECO stage, so it copied the routed database through.

Whole sign-off
--------------

::

    PASS  slack        36 of 36 items, setup +36.8 ps at SS, hold +10.4 ps at FF
    PASS  clocks       port skew 5.9 ps at SS, 8.3 ps at TT (at most 47.05), slew 44.5 ps at TT (at most 60)
    PASS  ir           drop/VDD 0.99829 %, drop/VSS 0.88729 % (at most 3)
    PASS  goals        event interval 298, latency 486, die 19,804 um2
    PASS  coverage     lines 99.7 %, branches 99.4 %
    PASS  mutants      27 of 30, and 17 of 20 in control
    PASS  drc, lvs     memories as black boxes from their LEF
    SIGNOFF PASS vertexer: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote the new
figures into ``runs/signoff.csv``. The run with the release bars, on the
same build and with that record, gave::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS vertexer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the mutants count the design's own runs alone, and
gave the same 27 of 30 and 17 of 20. The run "Power changes of release 1.1"
shows which figures moved and why.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlist
     - 40 of 40 chains shift (196 to 197 flip-flops)
   * - Four-state reset, routed netlist
     - 9 of 9 control outputs known after reset
   * - SLVT share
     - 7.6% (limit 32%)
   * - Gated flip-flops
     - 99.5% (limit 92%)
   * - Clock report
     - 16.7 ps at SS, 18.1 ps at TT and 21.3 ps at FF across both trees (limit 30 ps)
   * - Floorplan check
     - pass, frozen outline, 55.0% placed utilization, 864 of 2,593 M7 tracks free
   * - Power at TT, routed netlist with sign-off's TT wires
     - idle 9.1% (limit 15%), pass. 30% occupancy 55.8% (limit 50%), fail

::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.569      2.553      0.040      7.163   100.0%
    partial               5743        30.0%      2.547      1.411      0.041      3.999    55.8%
    idle                  2999            -      0.414      0.202      0.039      0.655     9.1%

Both loaded windows are 5,743 cycles, as in release 1.0 (review R10). The
budget of the specification asked for 0.69 / 2.87 / 6.39 mW, and the block
gives 0.655 / 3.999 / 7.163. Idle and the trunk came within the budget,
the event controller and the peak scan near it, and the track units and
the jet search did not: the association and the track store follow the
stored pairs, which are 46% of all pairs at 30% occupancy, and the jet
search's work follows the primary vertex's tracks, which are as many at
both loads. The ratio stays open in ``signoff/pending`` after four attempts
(runs "Power RTL" and "Power changes of release 1.1"), with the parts that
still cost about the same at both loads listed in the second.

Hand-off
--------

``make handoff`` built every view into ``build/handoff/`` in 7 minutes,
and its own check found no fault::

    handoff: LEF: 165.942 x 119.34 um, 520 signal pins on their edges, supply pins on M8 and M9
    handoff: LEF: 108 M7 stripes, 864 of 864 tracks in them free over the whole height
    handoff: vertexer_SS.lib: 520 pins, 482 setup and hold checks, 426 clock-to-output arcs
    handoff: vertexer_FF.lib: 520 pins, 482 setup and hold checks, 426 clock-to-output arcs
    handoff: largest difference at SS: 0.8 ps
    handoff: largest difference at FF: 0.4 ps
    handoff: vertexer_scan.json: 40 chains, 7848 flip-flops
    handoff: 0 faults in build/handoff

The timing models, read back with propagated clocks and the 5% derates,
agree with the block's own timing within 0.8 ps. The lane inputs now need
173 ps of hold at SS and 125 ps at FF after the clock pin, about 20 ps more
than in release 1.0, because the trees are deeper (registers at 299 ps from
the pin at SS, against 258). The integration notes give the new figures.
The hand-off power report, on the hand-off's own TT extraction, gives the
same 9.1% idle and 55.8% at 30% occupancy.
