Integration notes
=================

The vertexer is a flat hard block of 165.942 x 119.340 um on ASAP7. It sits
between the track finder, which abuts its west edge, and the trigger output
formatter, which is across the die to the east, and the chip's AXI4-Lite
fabric reaches it from the north. This page gives what the top level must
provide and what it can rely on. The behaviour of the ports and registers is
in the interface description.

Outline and pins
----------------

The die has a core of 162.702 x 116.1 um inside a margin of 1.62 um, which
holds the block's supply ring. Pins on the west and east edges are on M4,
pins on the north and south edges on M5. Each edge keeps 2 um free at both
corners, and the spans below are fractions of the rest, from south to north
on the west and east edges and from west to east on the north and south
edges. The ports of a span are spread evenly over it, and the LEF gives
every pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Span
   * - West
     - ``lane1_valid``, ``lane1_last``, ``lane1_ready``, ``lane1_data``
     - 0.02 to 0.48
   * - West
     - ``lane0_valid``, ``lane0_last``, ``lane0_ready``, ``lane0_data``
     - 0.52 to 0.98
   * - East
     - ``rec_valid``, ``rec_last``, ``rec_ready``, ``rec_data``
     - 0.05 to 0.95
   * - North
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 0.20 to 0.48
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 0.49 to 0.51
   * - North
     - ``s_axi_ar*``, ``s_axi_r*``
     - 0.52 to 0.80
   * - South
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 0 to 19
     - 0.02 to 0.48
   * - South
     - ``scan_en``
     - 0.49 to 0.51
   * - South
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chains 20 to 39
     - 0.52 to 0.98

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its supply on M8 and M9. A
third of the M7 tracks is left to the top's buses that cross the block. The
stripes are 8 tracks wide, one in every 24 tracks from the first M7 track at
the west edge, and run north to south over the whole height of the block
(108 stripes). The block has no signal wire and no supply shape in them, so
all 864 of their tracks are free over the whole height. Route your buses
only in the stripes. Every other layer over the block is taken.

Supply
------

The block's supply pins are its M9 straps and the M9 sides of its ring, for
``VDD`` and ``VSS``. The straps are 0.72 um wide and run over the full core
height. The 53 ``VSS`` straps are centred from 2.544 um to 162.288 um from
the die's west edge and the 52 ``VDD`` straps from 4.080 um to 160.752 um,
each net every 3.072 um. Two short ``VDD`` straps are centred at 163.556 um,
from y = 16.43 to 52.69 um and from 66.65 to 102.91 um, and are supply pins
too. Every strap is centred between two reserved M7 stripes, so no supply
via stack crosses M7 inside a stripe. Their derivation is in the
specification, section "Floorplan". Sign-off measures the static drop of the
block from these pins, with each rail fed over every one of its M9 straps, so you must
connect every M9 strap of each rail to the chip's grid. A strap that you
leave open is fed only through the ring and the rails below it, which the
block's figure does not include.

The drop of the top's own grid, from its bumps to the block's M9 pins, adds
to the block's drop. The sum of the two must stay within the chip's IR
budget, so the top's share is what that budget leaves above the block's
figure. The block's own drop is 1.52% on ``VDD`` and 1.35% on ``VSS`` (run
"Power grid mesh"), which leaves the top about 1.5% of the 3% budget. The
block's analysis takes 3 mW for each two-port and 5 mW for each single-port
memory, and its figure is an estimate for that reason.

Clocks
------

``clk`` (941 ps) and ``axi_clk`` (1882 ps) are timed inside the block as
one synchronous system, so the top must deliver them as one.

.. list-table::
   :header-rows: 1

   * - Requirement on the top
     - Limit
   * - Skew between the arrivals at the ``clk`` and ``axi_clk`` pins
     - at most 15 ps, at every corner
   * - Phase of ``axi_clk``
     - rising edge on every second rising ``clk`` edge
   * - Clocks during reset
     - both running
   * - Clocks in shift mode
     - both at 5 ns, rising edges together

The block's constraints add the 15 ps to the setup and hold uncertainty of
every path between the two clocks. A larger pin skew is covered by no view
that the block delivers, because the Liberty models do not contain the
paths between the two clocks inside the block. The AXI master at the
boundary must be clocked by ``axi_clk`` or a clock in phase with it.

Port timing
-----------

Port budgets count from the mean arrival of the clock at the block's
registers, not at its pins, so the block's clock insertion delay lies
outside them. Time the ports at the top with the Liberty views rather than
from these budgets. The uncertainty is 28 ps on ``clk`` and 56 ps on
``axi_clk`` for setup, and 8 ps on both for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``lane*_valid``, ``lane*_last``, ``lane*_data``
     - 376 ps
     - registered at the boundary
   * - ``lane*_ready``
     - 376 ps
     - from registers through one gate
   * - ``lane*_last`` to ``lane*_ready``
     - 376 ps in, 376 ps out
     - 161 ps through one gate
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - 470 ps
     - registered
   * - ``rec_ready``
     - 470 ps
     - 443 ps to the load enable of the output stage
   * - ``s_axi_*``
     - 850 ps each way
     - the rest of 1882 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - 376 ps
     - the rest of 941 ps
   * - Every port in shift mode
     - 2 ns each way
     - the rest of 5 ns
   * - ``rst_n``, ``axi_rst_n``
     - asynchronous
     - at most 470 ps to the synchronizer

The finder must not form ``lane*_last`` from ``lane*_ready``, since the
block forms ``lane*_ready`` from ``lane*_last``.

The views assume these drivers and loads at the ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
   * - ``clk``, ``axi_clk``
     - driven by a ``BUFx8_ASAP7_75t_R``
   * - Every other input
     - driven by a ``BUFx4_ASAP7_75t_R``
   * - ``lane*_ready``
     - 3 fF, since the finder abuts
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - 6 fF, a buffer of the top within about 30 um of the east edge
   * - AXI outputs and ``scan_out``
     - 4 fF

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the register file. Both are
active low and asynchronous at the pin, and each passes a two-stage
synchronizer in its own domain, so you can assert and release them at any
time. Hold each low for at least three rising edges of its own clock with
the clock running. Assert both at power-up.

You can reset either domain alone. A core reset keeps the registers and the
AXI port, discards the events in the block, and is followed by about 130
cycles in which the block clears its memories before the lanes are ready. A
register reset returns the cuts, the tables and the jet seed threshold to
their reset values, drops any
AXI transaction in progress and leaves the core running, so reset your AXI
master with it. The interface description, section "Resets", gives each
port edge by edge.

Scan
----

Every flip-flop is on one of 40 chains from ``scan_in[i]`` to
``scan_out[i]``, of equal length within one flip-flop and ordered by
placement. The ``axi_clk`` flip-flops follow the ``clk`` flip-flops in
chain order, so they fill chains of their own but one, which holds both
with a lockup latch between them. Each
scan flip-flop has only an inverted output and drives the next from it, so
the chains invert, and a chain of odd length delivers every bit inverted.

Release 1.2 has 7,856 flip-flops, 16 chains of 197 and 24 of 196, against
7,848 in release 1.1 (8 of 197 and 32 of 196). The 8 flip-flops of the jet
seed threshold are on ``axi_clk`` and sit in the ``axi_clk`` chains and the
mixed chain, whose boundary between the two clocks moved with the change.
Take each chain's length, order and inversion from the scan description of
release 1.2, because some chains of release 1.1 changed length.

To shift, hold ``scan_en`` at 1 and run both clocks at 5 ns (200 MHz) with
their rising edges together. The tester has 2 ns of each period on each
side of every port. The shift check ran with both resets held low, and you
should shift the same way. There is no separate capture mode: with
``scan_en`` at 0 the block is in functional mode, which the functional
constraints time. In the chip's functional mode, tie ``scan_en`` to 0. The
``scan_out`` pins then follow the last flip-flop of their chains.

Hand-off views
--------------

``make eco1-handoff`` builds the views below from the final layout of
release 1.2, which is release 1.1 with ECO 1, into ``build/eco1/handoff/``.
``make handoff`` builds the same views of release 1.1 into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - Final layout. The memories are empty cells, because the kit's memories have no layout.
   * - LEF
     - Outline, pins, supply pins and obstructions
   * - Liberty, SS and FF
     - Port timing at the slow and fast corners
   * - Scan netlist and scan description
     - Final netlist with the chains, and each chain's order, length and inversion
   * - SPEF
     - Extracted parasitics at SS, TT and FF
   * - SDC, functional and shift
     - The block's constraints of each mode
   * - Power report
     - Standard-cell power at TT from the idle, 30% occupancy and full-load runs, with the memories shown apart as estimates

The views are named ``vertexer.gds``, ``vertexer.lef``,
``vertexer_SS.lib``, ``vertexer_FF.lib``, ``vertexer.v``,
``vertexer_scan.json``, ``vertexer_{SS,TT,FF}.spef``,
``vertexer_func.sdc``, ``vertexer_shift.sdc`` and ``vertexer_power_TT.txt``.
Each timing model is written in a session of its own corner, from the
constraints without a driving cell on the clock pins. Time the block with
propagated clocks, because the models' arcs include the block's clock tree,
and give it the same 5% cell and net derates as your other cells, because
its clock-to-output arcs are written without them. So read, the models
agree with the block's own timing within 0.7 ps (run "Release 1.2").

The lane inputs need hold after the clock reaches the block's pin: about
173 ps at SS and 125 ps at FF for ``lane0_data`` and ``lane1_valid``, and
the AXI inputs about 189 ps at SS and 126 ps at FF. The clock trees of
release 1.1 are deeper than those of release 1.0 (registers about 300 ps
from the pin at SS, against 258), so these figures grew by about 20 ps. The finder's and the
fabric's clock-to-output must cover this, or you must add delay on those
nets. Against release 1.1's models, ECO 1 moved no input's setup or hold
arc by more than 5.5 ps (``scan_in[16]``) and no clock-to-output arc by
more than 9.4 ps, but that of ``rec_data[30]``, which is 17.3 ps later at
SS and 7.4 ps at FF: the scan chains' new boundary moved that flip-flop to
another chain, whose next flip-flop sits 6.4 um away instead of a lockup
latch beside it (run "Release 1.2").

The 1.125 GHz grade
-------------------

The grade is the same block at ``clk`` 888 ps and ``axi_clk`` 1776 ps. Its
outline, pins, supply pins, clock pins, scan chains, resets and every wire
are those of release 1.2, so you can place either part in the same spot of
the top. Only the threshold-voltage flavour of 105 cells differs, which
changes the implant layers and nothing on a metal or via layer. Give it
the same clock relation (``axi_clk`` rising on every second ``clk`` edge,
at most 15 ps of skew between the pins), the same uncertainties and the
same port budgets in picoseconds. The table above holds for the grade with
two rows changed: ``lane*_last`` to ``lane*_ready`` leaves the block 108 ps
(888 - 376 - 376 - 28), of which it uses 105.1, and ``rec_ready`` leaves
390 ps to the output stage's load enable.

``make grade1125-handoff`` builds the grade's views into
``build/grade1125/handoff/`` with the same names as those of release 1.2,
and compares the grade's LEF and GDS with release 1.2's
(``reports/release_1_2.txt`` there). Its Liberty models and SDC are at the
grade's clocks, and its power report at 888 ps. Every port arc of the
grade's models equals release 1.2's within 0.1 ps at SS and FF, since no
swapped cell lies on a port path, so the hold that the lane and AXI inputs
need is as given above.

The models give ``clk`` a minimum period of 916.7 ps at SS, above the
grade's 888 ps. That figure comes from the router's own timer, which the
models are written with and which reads some slow-corner arcs of the
grade's internal paths up to 20 ps slower than the sign-off timer (one
jet-search path of release 1.2 read -18.7 ps there and +4.5 ps in sign-off
at 888 ps).
Sign-off times every ``clk`` register path of the grade with at least
3.0 ps of slack at SS. If your top-level flow checks the block's minimum
period against its clock, waive that check for the grade with this
reason, or take the grade's timing from its SPEF and netlist.

Both parts' models give ``axi_clk`` a minimum period of 1,681.5 ps at SS.
It is set by the AXI read path inside the register file, from
``u_axi_regs.read_word[0]`` to ``u_axi_regs.s_axi_rdata[1]``, one full
``axi_clk`` cycle. It was 1,276 ps in release 1.1: ECO 1's area recovery
downsized four drivers of the read-address decode on that path (about
290 ps), and the patched read multiplexer of the threshold register spans
the register file (about 270 ps). The figure counts only paths from
``axi_clk`` to ``axi_clk``. The threshold path from ``axi_clk`` to ``clk``
and the port paths are left out of it, and the models hold them in their
port arcs and sign-off in its own timing.

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Scope
   * - Function
     - The testbench on the RTL and on netlists, with every record compared bit for bit with the reference model, coverage and mutants
   * - Equivalence
     - Final netlist against the RTL with ``scan_en`` at 0
   * - Timing
     - Setup and hold in both modes at SS, TT and FF, with extracted parasitics, 5% OCV and 10% on the memories, port budgets, and slew, capacitance and fanout
   * - Layout
     - Placement, routing, antennas, power grid and static IR drop from the M9 pins
   * - DRC and LVS
     - The memories as black boxes from their LEF
   * - Scan
     - Shift of walking and random patterns through every chain of the final netlist
   * - Reset
     - A four-state simulation of the final netlist in which no control output is unknown after reset
   * - Power
     - Standard-cell power at TT from the testbench's activity

Several things were not checked. The memories have only typical Liberty
views, so their timing at SS and FF rests on a 10% derate, and every figure
that depends on it (memory paths, hold at the memory inputs, the memories'
power and their share of the IR drop) is an estimate. DRC and LVS do not see
inside the memories. No scan patterns were generated, so capture coverage is
unknown. Dynamic IR drop, electromigration and crosstalk were not analysed.
The Liberty views were not compared with flat timing of the block inside a
top. The block is not yet signed off, and its open misses stand, each with
its figure, among the pending items of its sign-off configuration.
