Power breakdown of release 1.0 and budget
=========================================

Release 1.0 passes every check but one: standard-cell power at 30% track
occupancy is 65.7% of full load, against the specification's 50%. This run
breaks that figure down further, before any RTL change of release 1.1, and
sets the budget by unit that the specification now carries.

The power script now splits the clock branches in two. A gate reached from
the trunk is a unit gate, and it forms one level with the buffers behind it
up to the next gates. The gates behind a unit gate, with their buffers, form
the fine level. Nothing else changed in the script: the three runs and their
windows, the TT corner and the macros left out are as released. To show
that, the changed script was run on release 1.0's routed netlist with the TT
extraction of its sign-off run, reusing the dumps of its power run::

    make power NETLIST=<release>/final/vertexer.v \
      SPEF=<release>/signoff/vertexer/parasitics/TT.spef \
      POWER_WORK=build/power10/vertexer POWER_REUSE=1

It gives release 1.0's figures to the microwatt::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.621      2.695      0.041      7.357   100.0%
    partial               5743        30.0%      2.999      1.790      0.041      4.831    65.7%
    idle                  2999            -      0.458      0.457      0.037      0.952    12.9%

By clock level
--------------

.. list-table:: Standard-cell power by clock level, release 1.0 (mW)
   :header-rows: 1

   * - Level
     - Idle
     - 30%
     - Full
     - 30% / full
   * - Trunk, root to the first gates
     - 0.809
     - 0.809
     - 0.809
     - 100%
   * - Unit gates and their branches
     - 0.023
     - 0.702
     - 0.776
     - 90%
   * - Fine gates and their branches
     - 0.000
     - 0.599
     - 0.911
     - 66%
   * - Registers on gated clocks
     - 0.008
     - 1.554
     - 2.868
     - 54%
   * - Registers on the trunk
     - 0.063
     - 0.058
     - 0.058
     - 100%
   * - Logic
     - 0.012
     - 1.067
     - 1.894
     - 56%
   * - Leakage
     - 0.037
     - 0.041
     - 0.041
     - 100%

The unit gates' branches cost 90% of their full-load power at 30%
occupancy, because a unit gate opens for every beat, null or not. The
largest are the track store's (0.204 mW at both loads), the association's
(0.137 at both), the lanes' (0.097 and 0.060 against 0.117 and 0.091) and the
event controller's (0.088 at both). The trunk holds the memories' own
branch, 31 buffers that run whenever the clock does, and the ten memories'
clock pins.

By unit
-------

.. list-table:: Standard-cell power by unit, release 1.0 (mW)
   :header-rows: 1

   * - Unit
     - Idle
     - 30%
     - Full
     - 30% / full
   * - Lanes (both)
     - 0.057
     - 0.806
     - 1.674
     - 48%
   * - Track store
     - 0.003
     - 0.769
     - 1.252
     - 61%
   * - Association
     - 0.010
     - 0.817
     - 1.381
     - 59%
   * - Histogram fills (both)
     - 0.013
     - 0.338
     - 0.890
     - 38%
   * - Jet-map fills (both)
     - 0.014
     - 0.167
     - 0.160
     - 104%
   * - Peak scan
     - 0.007
     - 0.284
     - 0.335
     - 85%
   * - Jet search
     - 0.008
     - 0.563
     - 0.569
     - 99%
   * - Event controller
     - 0.006
     - 0.221
     - 0.223
     - 99%
   * - Record, register file, resets, top
     - 0.025
     - 0.057
     - 0.063
     - 90%
   * - Clock trunk
     - 0.809
     - 0.809
     - 0.809
     - 100%

The reference model gives the work that each load really brings. The full
load stores 250.6 of 256 pairs an event, and the 30% load has a passing
track in only 117.5 of its 256 pairs. The histograms receive writes in 22
(full) and 8 (30%) of 64 words an event, and 32 and 15.4 words have a
written word in their neighbourhood. The jet maps receive about 47 tracks
in 28 to 30 of 512 cells an event at both loads, since only primary-vertex
tracks fill them. Yet the association reads 256 words an event at both
loads, the peak scan 64 and the jet search 128.

Budget
------

The ratio needs 1.15 mW off the 30% figure with full load unchanged. A
saving that is equal at both loads works at about a third of that rate, and
the idle limit bounds it, because full load must stay above idle divided by
0.15. So the budget takes most from the track units at 30% occupancy, and
the trunk savings, which also lower idle, come first among the equal ones.
The specification's section "Power budget" holds the resulting figures.
Summed, they give 0.69 mW idle, 2.87 mW at 30% and 6.39 mW at full load,
which is 10.7% and 44.8%.

The budget is within reach on paper only if the track units come down to
about a third of their full-load power at 30% occupancy, against 54% today.
The pair and word counts above bound what skipping can give: the
association and the track store's word writer can fall to about 46% of
their full-load work, and the lanes' field logic to about 30%. The figures
that remain the same at both loads after the change (per-event scans of
non-empty words, the control subtrees that step on every beat, and the
trunk) decide whether 50% is met, so the budget leaves about 5 points of
margin for them.
