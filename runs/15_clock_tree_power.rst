Clock tree power
================

Release 1.0 spends 0.81 mW in its clock trunk at every load, 85% of its idle
power, and the branches behind the clock gates cost twice as much at full
load. This run measured where that power goes, tried changes to the tree
stage on a power estimate of that stage, and routed the best one. The tree
changes were tried on release 1.0's placed design, and the memory clock
gates on the placed design of commit 763a14c, which adds them. Every flow
run used 4 to 8 threads.

Power at the tree stage
-----------------------

``make cts-estimate`` opens ``cts.odb`` at TT, sets the back end's wire
estimate and writes the netlist and the estimated wires of the tree stage
(``build/place/vertexer_cts.v`` and ``vertexer_cts_estimate.spef``). You
then measure that stage with
``make power NETLIST=build/place/vertexer_cts.v SPEF=build/place/vertexer_cts_estimate.spef``.
On release 1.0's own ``cts.odb`` it foretells the routed layout to within
1% (mW):

.. list-table::
   :header-rows: 1

   * - Release 1.0
     - Tree stage estimate
     - Routed, sign-off's TT wires
     - Routed, hand-off TT wires
   * - Full load
     - 7.347
     - 7.357
     - 7.422
   * - 30% occupancy
     - 4.826 (65.7%)
     - 4.831 (65.7%)
     - 4.869 (65.6%)
   * - Idle
     - 0.953 (13.0%)
     - 0.952 (12.9%)
     - 0.954 (12.9%)
   * - Trunk
     - 0.808
     - 0.809
     - 0.811
   * - Logic, full load
     - 1.856
     - not split
     - 1.926

The clock levels agree to 3 uW. The logic lies 0.07 mW low, since the hold
buffers of global routing and the routed signal wires are not there yet, so
a change at the tree stage is judged on the clock levels and the ratio.

Where the tree's power goes
---------------------------

From the power by instance of release 1.0's routed run (mW, full load):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power
     - Note
   * - Memory branch
     - 29
     - 0.451
     - ten BUFx12f in front of the memories take 0.31, mostly the 18 clock pins of 25 fF
   * - Trunk to the gates
     - 90
     - 0.360
     - 55 BUFx4 in delay chains of the trunk registers take 0.16
   * - Branches behind gates
     - 953
     - 1.711 (1.319 at 30%)
     - 238 BUFx16f take 0.69, of which 0.31 is their own internal power

The tree builder puts its root buffer, BUFx16f, at the root of every gated
branch, where it drives three to eight buffers. The memory branch runs in
every cycle, so it cost as much idle as at full load.

Tree changes
------------

Tree stage estimates on release 1.0's placed design (mW):

.. list-table::
   :header-rows: 1

   * - Tree
     - Full
     - 30%
     - Idle
     - 30% / full
     - Tree buffers
   * - Release 1.0
     - 7.347
     - 4.826
     - 0.953
     - 65.7%
     - 721
   * - Built from BUFx4 to BUFx8 only
     - 7.964
     - 5.196
     - 0.889
     - 65.2%
     - 1,370
   * - BUFx6f as the builder's root buffer
     - 7.513
     - 4.870
     - 0.914
     - 64.8%
     - 1,034
   * - Smaller memory branch buffers
     - 7.266
     - 4.745
     - 0.872
     - 65.3%
     - 721
   * - The same, large buffers sized down
     - 7.137
     - 4.656
     - 0.860
     - 65.2%
     - 721

Smaller buffers in the tree builder's list or at its roots gave more levels
and more buffers, 32 to 75 ps more insertion delay and more power at both
loads, so the ratio fell only because full load rose. A BUFx4 root buffer
was not measured for power, with 344 ps of insertion at SS. These were
dropped.

The sizing step was kept. After the tree is built, each BUFx12f and BUFx16f
takes the smallest of BUFx4, BUFx6f and BUFx8 that moves a register below it
by no more than 1.5 ps at SS and 1 ps at FF. It sized 82 of 320 buffers on
release 1.0's design and 100 on the gated one, took 0.11 mW from the
branches at full load and 0.07 at 30%, and left 82 fewer hold buffers.

The smaller memory buffers (BUFx6f in front of the memories, BUFx6f
repeaters every 50 um) gave 0.08 mW, but the BUFx6f left the memory clock
pins with a 110 ps slew at SS. The buffer in front of a memory stays a
BUFx12f.

Memory gates
------------

Each memory wrapper now gates its macro's clock by its own accesses, and the
tree stage takes the gates' clock pins off the tree in place of the macro
pins. A gate can stand in front of its macro, behind a column line that runs
in every cycle, or beside the root, where it drives a line of its own to its
macro. Tree stage estimates on the placed design of 763a14c (mW):

.. list-table::
   :header-rows: 1

   * - Gates
     - Full
     - 30%
     - Idle
     - 30% / full
     - Memory branch, idle / 30% / full
   * - In front of the macros, column lines of BUFx6f every 50 um
     - 7.015
     - 4.469
     - 0.576
     - 63.7%
     - 0.110 / 0.221 / 0.251
   * - At the root, BUFx12f every 80 um
     - 7.068
     - 4.501
     - 0.519
     - 63.7%
     - 0.049 / 0.237 / 0.281
   * - At the root, BUFx12f every 100 um
     - 6.988
     - 4.444
     - 0.502
     - 63.6%
     - 0.049 / 0.226 / 0.268

The gates stand at the root, with lines of BUFx12f every 100 um. With
BUFx6f repeaters every 50 um the gate, which adds about 40 ps, left the
farthest memories up to 67 ps late, and balancing by column left the four
memory clock pins 52 ps apart. Each gated line is now delayed on its own,
and the memories lie from 207.1 to 229.1 ps at SS for a target of 217.4
(release 1.0: 196.2 to 204.5 for 207.5). The lines every 80 um left one
gcell over its full capacity at global routing, in the lanes' area, so the
run used 100 um.

The memories' clocks still run in most cycles at 30% occupancy: their lines
cost 84% of their full-load power there. Gating at the root saves little
more than gating in front of the macros until their accesses follow the
tracks, but it halves the idle power of the branch.

The gates' enables come from the memories' logic and reach the root over a
long wire. At the tree stage:

::

    flow: cts_built memory gate enables setup -30.9 ps, hold 214.4 ps
    flow: cts memory gate enables setup 92.2 ps, hold 218.4 ps
    flow: cts macro inputs setup 132.1 ps, hold 22.4 ps, macro outputs setup 61.4 ps

Routed layout
-------------

The root gates at 100 um went through ``make final``, the clock report,
``signoff run signoff/vertexer.toml --only slack,clocks`` and the power
script on the final netlist with sign-off's TT wires. From the logs:

::

    flow: 0 routing violations, listed in build/place/reports/route_drc.rpt
    flow: final setup WNS 3.1 ps, TNS 0.0 ps at SS, hold WNS 8.7 ps, TNS 0.0 ps at FF
    flow: 32768 cells, 5620.3 um2 of cells and taps, 241474 fill cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Clock report across both trees, SS / TT / FF
     - 21.5 / 22.6 / 26.4 ps
     - 22.9 / 17.7 / 21.2 ps
   * - Mean register arrival at SS, ``clk``
     - 272.0 ps
     - 280.1 ps
   * - Hold buffers at the tree stage
     - 1,411
     - 1,377
   * - Full load, standard cells
     - 7.357 mW
     - 6.988 mW (tree stage 6.988)
   * - 30% occupancy
     - 4.831 mW, 65.7%
     - 4.448 mW, 63.6% (tree stage 4.444)
   * - Idle
     - 0.952 mW, 12.9%
     - 0.501 mW, 7.2% (tree stage 0.502)
   * - Trunk, root to the first gates
     - 0.809 mW
     - 0.373 mW
   * - Memory branch, idle / 30% / full
     - 0.451 mW at every load
     - 0.048 / 0.223 / 0.264 mW

Sign-off's timing checks pass:

::

    PASS  slack        36 of 36 items passed, 270 s
    PASS  clocks       16 of 16 items passed, 834 s
    figures: period_ns=0.941 setup_slack_ns=0.020718 hold_slack_ns=0.008268

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - This run
   * - Setup at SS
     - +22.1 ps
     - +20.7 ps
   * - Hold at FF
     - +8.9 ps
     - +8.3 ps
   * - Port register skew at SS
     - 9.5 ps
     - 13.3 ps
   * - Clock slew at TT (at most 60 ps)
     - 37.7 ps
     - 51.1 ps

The routed figures include the memory gates of the RTL as well as the tree
changes. The power script still fails at 30% occupancy (63.6% against
50%), as the work that follows the tracks is not in this netlist.

Open
----

The clock slew grew from 37.7 to 51.1 ps, at the registers of a gated
branch in the track store whose root buffer was sized from BUFx16f to BUFx8
and drives 46 registers directly. The sizing step holds the delay, not the
slew. A trial that sized only buffers driving buffers and gates sized 19
buffers instead of 100 and left two gcells over their full capacity at
global routing, so it was dropped without a power run. A slew bound in the
sizing step remains to be tried.

The 43 trunk registers still take delay chains of BUFx4, which run in every
cycle: 29 of the trunk's 69 buffers are BUFx4, most of them in those chains.
The whole sign-off, the IR analysis, the scan and reset simulations, the
equivalence check and ``make gds`` were not run on this layout.
