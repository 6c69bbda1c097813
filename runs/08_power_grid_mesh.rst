Power grid mesh
===============

The grid was redesigned from the current that sign-off finds, on the frozen
outline (core 162.702 x 116.1 um), with the block fed over its own supply
pins: every M9 strap of each rail, as the top will connect them. The
``[power]`` sources that stood for the top's bumps were removed, so the
figures below are the block's own drop. The bump-fed figures of the run
"Power grid at the bumps" stay in its record.

Cause
-----

Sign-off's power run gives 94.4 mW at full load. Of this, 86.8 mW is in the
memories, because their Liberty internal power at the clock (5.9 mW for each
register file, 3.0 mW for each track buffer) comes on top of the 3 mW and
5 mW that the specification gives them. A register file then draws 12.7 mA
of each rail and a track buffer 11.4 mA, while the standard cells draw
10.9 mA in all, spread over the core. The memories set the grid.

Since every M9 strap is a supply pin, a memory's drop is almost all in the
via stacks from the M9 straps down to its M4 supply bars. At sign-off's cut
resistances (6.3 ohm on V8, 8.2 on V7 and V6, 11.8 on V5 and V4) a stack of
single cuts has 46.3 ohm. The histogram memory (``fakeregfile_64x64``) has
19 VDD and 20 VSS bars of 8.17 um, and the old 0.36 um straps at 7.2 um gave
each bar one such stack a net: 46.3 / 19 = 2.4 ohm, which at 12.7 mA is
31 mV or 4.4% of 0.7 V. Sign-off read 4.65%.

Grid as built
-------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch a net
     - Joined by
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
     - M1 to M2 arrays along the rails
   * - M9
     - vertical straps, the block's supply pins
     - 0.72 um
     - 3.6 um, VDD 1.8 um from VSS
     - one-cut stacks to every rail they cross, stacks of 2 to 3 cuts a level to each macro bar
   * - M8
     - horizontal straps over each macro bar, on the bar's own net
     - 0.2 um
     - bar pitch (1.536 um or 0.768 um)
     - the pads of the M9 stacks that land on the bar
   * - M8, M9
     - ring in the core margin
     - 0.48 um
     -
     - M8 to M9 arrays

A stack to a macro bar now has three cuts on V8, two on V7, V6 and V4 and
one on V5, about 28 ohm, and two straps of each net cross every bar of the
narrowest memory wherever it lies (a 0.72 um strap every 3.6 um covers at
least 1.44 um of any 7.4 um of bar). Each bar then has about 14 ohm to the
M9 pins, and the 19 bars of a histogram memory 0.74 ohm, or 9.4 mV (1.3%) at
12.7 mA. The stack at the memory's pin edge is removed by the grid generator
(70 stacks, all on the histogram memories), which leaves VSS one full and
one partial strap over each histogram memory.

The standard cells need little. A rail stack feeds 3.6 um of rail, about
2 uA, which drops 0.15 mV in its 81 ohm.

The M8 straps tie the M9 straps together across each memory, so that current
from a strap that the top feeds well reaches the bars under the others. They
lie over the bars of their own net, where only that net's stacks land, and
so clear the other net's stacks by at least 0.23 um. They are drawn after
the grid generator, which shifts M8 straps in a macro grid off the bars, and
each covers the pads of the stacks at its ends, because a strap that stopped
28 nm short of a pad broke the M8 minimum step (218 router markers on the
first try). No M8 strap runs over the standard cells: one there blocks the
stacks to the rails beside it, and the grid generator then left channels of
rails unconnected.

Signals keep M2 to M7, and the 108 reserved M7 stripes stay as they were.
The grid has 6,063 rail stacks a net (3,301 before) and 1,477 macro stacks
a net (793 before).

Results
-------

Flow, with the netlist of the frozen RTL (``make gds``, 4 threads):

::

    flow: 4 gcells over the adjusted capacity, 0 over the full capacity
    flow: 0 routing violations, listed in build/place/reports/route_drc.rpt
    flow: final setup WNS 9.4 ps, TNS 0.0 ps at SS, hold WNS 11.8 ps, TNS 0.0 ps at FF
    flow: 33523 cells, 5718.3 um2 of cells and taps, 238064 fill cells

Sign-off on the same layout (``signoff run signoff/vertexer.toml --only
power,ir``, 18 minutes, and ``--only grid,routing,macros,placement`` and
``--only placement,slack,goals`` beside it):

::

    PASS  power        4 of 4 items, 94.3 mW
    PASS  ir           drop/VDD: 1.8746 % (at most 3), 13.1 mV at u_hist_l0_a
                       drop/VSS: 1.8874 % (at most 3), 13.2 mV at u_hist_l0_b
                       static, with ideal supplies: VDD over its 50 pin shapes on M9;
                       VSS over its 47 pin shapes on M9
    PASS  routing      5 of 5 items
    PASS  grid         7 of 7 items
    PASS  slack        36 of 36 items, setup +36.8 ps, hold +11.2 ps
    PASS  goals        die_area_um2 19,804 (19,800 to 19,807)

The drop still peaks at the histogram memories, now at 13.1 mV against the
9.4 mV that the stack count alone gives, so a third of it lies in the bars
and in the partial straps at the memories' edges. The jet-map memories drop
5.4 mV and the track buffers 1.3 mV. The IR rows are off
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Router markers
     - Setup, hold (flow)
   * - First pass, fed over every M9 strap (run "Whole sign-off")
     - 4.65%
     - 3.43%
     - 0
     - +25.5 ps, +6.6 ps
   * - First pass, fed at six bumps a rail (run "Power grid at the bumps")
     - 134.9%
     - 143.7%
     - 0
     - +25.5 ps, +6.6 ps
   * - Trial with 1.6 um M9 and M8 across the memories, at the bumps
     - 8.3%
     - 10.4%
     - 633
     - +23.1 ps, +9.9 ps
   * - Mesh, fed over every M9 strap
     - 1.87%
     - 1.89%
     - 0
     - +9.4 ps, +11.8 ps

.. figure:: ../doc/ir_map_VDD.png

   Worst VDD drop in each 1 um tile, from blue (none) through green and
   yellow to red at 21 mV (3%). Each memory is drawn in the colour of its own
   node, and grey marks halos and tiles without a node. Drawn by
   ``scripts/ir_map.py build/so_ir/ir/VDD.voltage.csv doc/ir_map_VDD.png
   --def build/final/vertexer.def --lef`` with the three memory LEFs.

Open points
-----------

Setup in the flow's final report fell from +25.5 ps to +9.4 ps, while
sign-off's setup moved only from +38.7 ps to +36.8 ps. The denser rail
stacks take tracks on M3 to M7, and global routing found 4 gcells over the
adjusted capacity, none over the full one. DRC, LVS, antenna and the
function checks were not run on this layout, and the power ratios and clock
report were not repeated. Current density is not judged. The drop of the
top's own grid, from its bumps to the M9 straps, adds to these figures, so
the block's share of the 3% must be agreed with the top.

Straps between the reserved stripes
-----------------------------------

The M9 strap pitch (3.6 um) did not follow the period of the reserved M7
stripes (24 tracks of 0.064 um, 1.536 um), so the via stacks under the
straps crossed M7 inside the stripes wherever a strap lay over one. The
hand-off check of the integration run found 17 stripes covered by the
0.372 um M7 landings of the memory stacks, and only 747 of the 864 stripe
tracks free over the whole height. Counted in the grid itself, 17,783 of the
44,701 supply shapes on M7 reached into a stripe.

The straps now follow the stripes. Stripe k covers the M7 tracks 24k to
24k + 7, and the first M7 track lies 0.016 um from the die's west edge, so
the 16 free tracks between stripes k and k + 1 are centred at
1.536 k + 1.008 um from that edge. Each strap is centred on one of these
gaps, VSS and VDD in turn, which gives 3.072 um a net with VSS and VDD
1.536 um apart. The M7 landings under the straps (0.032 um wide on the
rails, 0.372 um on the memory bars) then keep at least 0.171 um from the
spacing edge of either stripe. The first gap whose
strap keeps 0.5 um (the M9 spacing of wide parallel wires) from the ring is
k = 1, and the last is k = 105, so the grid has 53 VSS straps from x =
2.544 um to 162.288 um and 52 VDD straps from 4.080 um to 160.752 um. The
pdn stage places them from the M7 track grid and the reserve settings, and
fails when a strap over the core height is off a gap centre or when any
supply shape on M7 reaches into a stripe or the spacing beside it. The check
failed on the grid before the change (17,783 shapes) and passes on the new
one.

::

    flow: 105 M9 straps centred in the gaps between M7 stripes, 3.072 um a net, first at x 2.544 um
    flow: short VDD strap at x 163.556 um from y 66.65 to 102.91 um
    flow: short VDD strap at x 163.556 um from y 16.43 to 52.69 um
    flow: 52905 supply shapes on M7, none in the 108 reserved stripes

The two short VDD straps are added by the grid generator itself, over the
rails east of the lane 1 jet-map memories, which reach no VDD strap because
the strap at 160.752 um lies in the memories' halo. They are 0.268 um west of
the gap centre, and their landings still lie in the gap. The
VDD strap at 151.536 um crosses the pin edge of the same memories, where the
grid generator removes 88 stacks. The histogram memories now keep all their
stacks, with three straps of each net over each of them.

Hand-off (``make handoff``) and sign-off (``signoff run signoff/vertexer.toml
--only power,ir,grid,routing,slack``) on the new layout:

::

    handoff: wrote build/handoff/vertexer.lef with 108 blocked bands and 0 via landings on M7
    handoff: LEF: 108 M7 stripes, 864 of 864 tracks in them free over the whole height
    handoff: 0 faults in build/handoff

    PASS  ir           drop/VDD: 1.5197 % (at most 3), 10.6 mV at u_hist_l0_a
                       drop/VSS: 1.351 % (at most 3), 9.46 mV at u_hist_l0_b
                       static, with ideal supplies: VDD over its 58 pin shapes on M9;
                       VSS over its 55 pin shapes on M9
    PASS  routing      5 of 5 items, 0 violations, 0 shorts
    PASS  grid         7 of 7 items
    PASS  slack        36 of 36 items, setup +34.0 ps, hold +9.2 ps
    PASS  power        4 of 4 items, 93.6 mW

.. list-table::
   :header-rows: 1

   * - Grid
     - Free stripe tracks
     - VDD
     - VSS
     - Router markers
     - Gcells over adjusted capacity
     - Setup, hold (flow)
     - Setup, hold (sign-off)
   * - Mesh, 3.6 um a net
     - 747 of 864
     - 1.87%
     - 1.89%
     - 0
     - 4
     - +9.4 ps, +11.8 ps
     - +36.8 ps, +11.2 ps
   * - Mesh, 3.072 um a net in the stripe gaps
     - 864 of 864
     - 1.52%
     - 1.35%
     - 0
     - 8
     - +3.2 ps, +4.2 ps
     - +34.0 ps, +9.2 ps

The denser straps add 18% to the supply shapes on M7 (52,905 against
44,701), which lowers the drop and costs some routing room below M7. Global routing found 8 gcells over the adjusted
capacity and none over the full one, and the flow's final setup fell to
+3.2 ps at SS, while sign-off's setup moved only from +36.8 ps to +34.0 ps.
The flow ended with 33,225 cells. The drop map above is redrawn from this
run (``build/so_grid/ir/VDD.voltage.csv``). DRC, LVS, antenna, the clock
report and the power ratios were not rerun on this layout, and the top must
now take the new strap positions.
