Hand-off views
==============

``make handoff THREADS=4`` built the views of the flat block from the routed
database of the run "Whole sign-off" (commit fbcb0b4 layout) into
``build/handoff``. It took 5.3 minutes, 4.4 of them in ``make power``, whose
three simulations run side by side at one thread each. Nothing in
``build/handoff`` is committed. You can rebuild it after ``make gds`` at any
time, and ``make handoff-check`` checks it again.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, the flow's merge with the kit's cells and fill
     - ``vertexer.gds``
     - 66.4 MB
   * - LEF abstract
     - ``vertexer.lef``
     - 1.9 MB
   * - Timing models, functional mode
     - ``vertexer_SS.lib``, ``vertexer_FF.lib``
     - 1.2 MB each
   * - Scan netlist
     - ``vertexer.v``
     - 4.7 MB
   * - Scan description of the 40 chains
     - ``vertexer_scan.json``
     - 0.4 MB
   * - Parasitics
     - ``vertexer_SS.spef``, ``vertexer_FF.spef`` (and ``_TT`` for power)
     - 41.4 MB each
   * - Constraints, resolved
     - ``vertexer_func.sdc``, ``vertexer_shift.sdc``
     - 0.22 MB each
   * - Power at TT
     - ``vertexer_power_TT.txt``
     - 1 kB

The memories stay empty cells in the GDS, as the kit supplies no layout for
them. The SPEF is extracted as the flow extracts it, with the kit's one set
of rules, so the SS, TT and FF files hold the same wires. The constraints are
written from a session at both corners with the tree built, so each port
budget names the register nearest the mean clock arrival (for example
``u_record.record[209]$_DFF_P_/CLK``). These names are the block's own and
need the instance path at the top.

The scan description lists, for each chain, the cells from ``scan_in[i]`` to
``scan_out[i]``, its clocks, its lockup latch and whether it inverts. Shift
holds ``scan_en`` at 1, and both clocks run at 5000 ps. There are 39 chains
of 193 flip-flops and one of 192, 7,719 in all. Chain 31 passes from clk to
axi_clk through the only lockup latch, and every chain of odd length
inverts, since each flip-flop shifts through QN. ``make scan-sim
NETLIST=build/final/vertexer.v`` shifted every chain of the same netlist
with these lengths and polarities (40 passed, 0 failed).

Abstract
--------

The abstract as first written covered M7 with one obstruction from the west
edge to the end of the last reserved stripe, so the top could not use the
third of the M7 tracks kept for its buses. It also left the M8 ring among the
obstructions, with supply pins on M9 only. ``handoff_abstract.tcl`` rewrites
M7 as 108 full-height bands between the stripes plus the supply via landings
inside them, and adds the ring's M8 sides to VDD and VSS.

Each band stops one M7 spacing (0.032 um) short of a stripe, where the
block's own wires end. Bands that reached the stripe edges left the outer
tracks of every stripe too close to them for the top's wires. The view check
counts a track as free where no obstruction comes within half a wire's width
plus the spacing:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Free M7 tracks in the stripes
   * - As first written
     - 0 of 864
   * - Bands up to the stripe edges
     - 628 of 864
   * - Bands one spacing short
     - 836 of 864

::

    handoff: LEF: 165.942 x 119.34 um, 520 signal pins on their edges, supply pins on M8 and M9
    handoff: LEF: 108 M7 stripes, 836 of 864 tracks in them free over the whole height

The other 28 tracks are crossed by the via landings under the M9 straps, one
or two in each of 16 stripes. The check fails on both earlier abstracts, the
second for 215 tracks too close to a band (``make handoff-bad-inputs`` runs
it on the first).

Timing models
-------------

Each corner's model is written in a session with only that corner's
libraries and SPEF, from the functional constraints without the driving cell
on ``clk`` and ``axi_clk``. ``handoff_arcs.tcl`` times the same ports twice
at each corner, in the routed block and in a wrapper around the model, from
zero port delays and without clock uncertainty. A setup or hold figure is the
check at the pin, and an output figure is the time from the clock pin's edge
to the port (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``lane0_data[0]`` setup to clk
     - -31.0
     - -31.1
     - -42.1
     - -42.2
   * - ``lane1_valid`` setup to clk
     - -39.1
     - -39.4
     - -45.2
     - -45.4
   * - ``s_axi_wdata[0]`` setup to axi_clk
     - -79.3
     - -79.4
     - -63.1
     - -63.1
   * - ``lane0_data[0]`` hold to clk
     - 115.5
     - 115.6
     - 88.3
     - 88.3
   * - ``s_axi_wdata[0]`` hold to axi_clk
     - 167.9
     - 168.0
     - 110.2
     - 110.2
   * - clk to ``rec_data[0]``, late
     - 394.3
     - 394.1
     - 216.2
     - 216.1
   * - clk to ``rec_valid``, late
     - 453.0
     - 452.9
     - 256.4
     - 256.3
   * - axi_clk to ``s_axi_rdata[0]``, late
     - 410.0
     - 409.7
     - 220.9
     - 220.6
   * - clk to ``rec_data[0]``, early
     - 330.6
     - 330.7
     - 184.9
     - 185.0

The largest difference is 0.4 ps at SS and 0.3 ps at FF. Two settings of
the wrapper are needed for that, and the top needs them too:

- The clocks must be propagated. With ideal clocks the model's clock tree
  arcs are left out, and the figures were 150 to 285 ps off.
- The model must be derated like the top's other cells (5% early and late
  on cells and nets). The model's checks already carry the block's derates,
  but its clock-to-output arcs are nominal: without the derate, the late
  outputs came out 19 to 21 ps early at SS and the early ones 17 to 18 ps
  late.

The lane inputs need about 116 ps of hold at SS and 88 ps at FF after the
clock reaches the pin, because the block's tree delays its registers' clock
by more than the inputs' buffers delay the data. The top must either launch
these inputs late enough or balance its tree to the latency that the model
gives.

Parasitics
----------

Sign-off extracts with via resistance added to each cut layer, which the
flow's extraction leaves out. Timed on sign-off's SPEF, the routed block's
figures above move by up to 3.6 ps, the largest on the lane inputs' hold
(``lane1_valid``: 117.9 ps with the flow's SPEF against 121.5 ps with
sign-off's at SS, 90.0 against 92.3 ps at FF). Keep a few ps of hold margin
on the lane inputs at the top, or rebuild the models from sign-off's SPEF.

Power at TT
-----------

``make power`` on the final netlist with the hand-off TT SPEF gave, against
the same run with sign-off's TT SPEF:

.. list-table::
   :header-rows: 1

   * - Run
     - Hand-off SPEF
     - Sign-off SPEF
   * - Full load
     - 8.190 mW
     - 8.127 mW
   * - 30% occupancy
     - 6.734 mW (82.2%)
     - 6.687 mW (82.3%)
   * - Idle
     - 2.297 mW (28.1%)
     - 2.292 mW (28.2%)

These are the standard cells alone. The memories add 52.8 mW by their
typical-only Liberty models, and the specification's figures (3 mW a
register file, 5 mW a RAM) give 34 mW. The copy in ``build/handoff`` marks
every memory figure as an estimate. The power target still fails its idle
and partial limits, which ``make handoff`` reports and passes over.

Unchecked
---------

- The power report has no table by unit and clock tree yet.
- The abstract was read back by OpenROAD (522 pins, 43,453 obstructions) but
  not yet placed or routed against in a top.
- The hand-off views are not held to any sign-off check.
