Power breakdown
===============

The power script now reports the power of every instance as well as the
cell groups, and sums the standard cells by unit and by clock level. A cell
belongs to the unit in whose instance name it sits (``u_assoc``,
``u_lane_in_l0`` and so on). A cell without a unit in its name, as synthesis
and repair leave them, is given the unit that most of its loads belong to,
and cells that reach only ports or ``scan_en`` form the top's glue. The
clock levels are traced from the ``clk`` and ``axi_clk`` pins. Buffers met
before the first clock gate form the trunk, and the gates with every buffer
behind them form the branches. Registers are split by whether their clock
comes through a gate. Each level shows internal and switching power, and
leakage stands in a row of its own, so the levels add up to the
standard-cell total. The script fails when the instances and the cell groups
differ by more than 1%.

The run used the netlist and TT parasitics of the run "Whole sign-off"
(commit fbcb0b4 layout) with the dumps of the earlier power run::

    make power NETLIST=.../final/vertexer.v SPEF=.../parasitics/TT.spef THREADS=2

::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      5.176      2.910      0.041      8.127   100.0%
    partial               5743        30.0%      4.286      2.360      0.042      6.687    82.3%
    idle                  2999            -      1.400      0.852      0.039      2.292    28.2%

Power by unit
-------------

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - Unit
     - Idle
     - 30% occupancy
     - Full load
     - Partial / full
   * - Clock trunk
     - 1.504
     - 1.504
     - 1.504
     - 100%
   * - ``u_assoc``
     - 0.019
     - 0.931
     - 1.356
     - 68.7%
   * - ``u_track_store``
     - 0.059
     - 1.093
     - 1.285
     - 85.1%
   * - ``u_lane_in_l1``
     - 0.186
     - 0.692
     - 0.806
     - 85.8%
   * - ``u_lane_in_l0``
     - 0.184
     - 0.663
     - 0.765
     - 86.7%
   * - ``u_jet_search``
     - 0.033
     - 0.749
     - 0.752
     - 99.6%
   * - ``u_hist_fill_l1``
     - 0.010
     - 0.160
     - 0.442
     - 36.2%
   * - ``u_hist_fill_l0``
     - 0.010
     - 0.167
     - 0.438
     - 38.1%
   * - ``u_peak_scan``
     - 0.026
     - 0.294
     - 0.345
     - 85.3%
   * - ``u_event_ctrl``
     - 0.126
     - 0.126
     - 0.127
     - 99.7%
   * - ``u_axi_regs``
     - 0.091
     - 0.091
     - 0.091
     - 100%
   * - ``u_jet_fill_l0`` and ``u_jet_fill_l1``
     - 0.020
     - 0.156
     - 0.150
     - 104%
   * - ``u_record``
     - 0.014
     - 0.046
     - 0.051
     - 90.5%
   * - Top glue and reset synchronizers
     - 0.009
     - 0.013
     - 0.015
     - 87%

Power by clock level
--------------------

.. list-table:: Standard-cell power by clock level (mW)
   :header-rows: 1

   * - Level
     - Idle
     - 30% occupancy
     - Full load
     - Share of idle
   * - Trunk, root to the first gates
     - 1.503
     - 1.503
     - 1.503
     - 65.6%
   * - Gates and branches, gates to registers
     - 0.204
     - 1.165
     - 1.379
     - 8.9%
   * - Registers on gated clocks
     - 0.235
     - 2.338
     - 2.987
     - 10.2%
   * - Registers on the trunk
     - 0.303
     - 0.315
     - 0.313
     - 13.2%
   * - Logic
     - 0.007
     - 1.323
     - 1.903
     - 0.3%
   * - Leakage of every cell
     - 0.039
     - 0.042
     - 0.041
     - 1.7%

What dominates idle
-------------------

The ungated trunk takes 1.50 mW, two thirds of the idle figure and more
than the whole idle limit of 1.22 mW. It is 254 buffers that carry both
clocks every cycle to the clock pins of 276 gates, 221 ungated flip-flops
and the ten macros, whatever the gates decide. The registers on the trunk
add 0.30 mW, of which the event controller's ungated state takes 0.12 mW.
Each lane adds 0.18 mW, because its boundary register takes all 77 pins on
every edge while the lane is ready, which it is throughout idle. The 180
table gates of the register file add 0.06 mW on ``axi_clk``.

What keeps partial load near full load
--------------------------------------

The trunk is the same 1.50 mW in both runs, 18% of full load on its own.
Behind it, the pipelines are gated per beat and not per track. A null beat
(``trk_valid`` = 0) passes the boundary register, the derive and field
stages, the skew buffers and the word register exactly as a track does, and
the association reads and registers all 256 words of each event, so the
lanes, the track store and the association stay at 69% to 87% of full load.
The peak scan and the jet search do the same work for every event whatever
it holds (85% and 100%). Only the histogram fills follow the tracks
(36% and 38%), because their pipelines load on passing tracks alone.
