Power grid at the bumps
=======================

The IR analysis was moved from feeding each rail over all its M9 straps to
six feed points a rail, which stand for the top's bumps: a 50 um array per
rail, the two rails 25 um apart, each bump on the nearest strap of its rail
(``[power]`` in the sign-off configuration). On the layout of the run
"Whole sign-off" (``signoff run --only power,ir``, 14 minutes):

::

    OPEN  ir  drop/VDD: 134.89 % (at most 3), 944 mV at u_hist_l0_b
              drop/VSS: 143.66 % (at most 3), 1.01e+03 mV at u_hist_l1_a
              static, VDD at the 6 points of power.sources; VSS at the 6 points

The drop map gives the cause. The M9 straps run north to south only, and M8
carries only the ring, so a strap without a bump is fed from the ring or
through the M1 and M2 rails. Fed over every strap, the whole 4.65% sat in
the via stacks into the memories: one 0.36 um strap a rail over each memory
gives each supply bar a single cut a level, about 46 ohm in all.

A trial grid, built in a private folder and not taken into the flow, showed
how far a mesh goes:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Router markers
     - Setup, hold
   * - As built (0.36 um M9 straps, M8 ring)
     - 134.9%
     - 143.7%
     - 0
     - +25.5 ps, +6.6 ps
   * - M9 straps 1.6 um over every memory, 0.2 um M8 straps over the rails
     - 53.6%
     - 58.8%
     - 0
     - +23.5 ps, +9.8 ps
   * - The same with M8 carried across the memories
     - 8.3%
     - 10.4%
     - 633, M8 spacing beside the stacks' pads
     - +23.1 ps, +9.9 ps

The grid generator builds no M2 to M9 stack under any M8 strap, so the
trial drew its M8 straps after the generator. Even the last grid misses 3%,
and it does not route clean. The next grid needs M8 straps over the
memories' own supply bars with several cuts each, and a denser mesh above
the histogram column. The drop stays in ``signoff/pending``.
