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
   * - ``scan_en``
     - 2 ns in shift mode, held at 0 in functional mode
     - the rest of 5 ns to every scan enable and clock-gate test enable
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

Release 1.2 with ECO 2 has 7,857 flip-flops, 17 chains of 197 and 23 of
196, against 7,856 before ECO 2 (16 of 197 and 24 of 196) and 7,848 in
release 1.1 (8 of 197 and 32 of 196). The 8 flip-flops of the jet seed
threshold are on ``axi_clk`` and sit in the ``axi_clk`` chains and the
mixed chain, whose boundary between the two clocks moved with ECO 1. The
flip-flop of ECO 2 is on ``clk`` and lengthens a chain of 196.
Take each chain's length, order and inversion from the scan description of
the part that you integrate, because chains changed length with each ECO.

To shift, hold ``scan_en`` at 1 and run both clocks at 5 ns (200 MHz) with
their rising edges together. The tester has 2 ns of each period on each
side of every port. The shift check ran with both resets held low, and you
should shift the same way. There is no separate capture mode: with
``scan_en`` at 0 the block is in functional mode, which the functional
constraints time. In the chip's functional mode, tie ``scan_en`` to 0. The
``scan_out`` pins then follow the last flip-flop of their chains.

Hand-off views
--------------

The figures in this section are those of release 1.3.1, whose 1.0625 GHz
part is release 1.2 before ECO 2, unless they name ECO 2. ``make
eco2-handoff`` writes ECO 2's views into ``build/eco2/handoff/``. They were
not written again for the layouts of ECO 2 and the grade at this commit,
which merge the memories' write-mask ties and add 53 cells in place of
114. On the first layouts (commit d4d6dfc) they passed the read-back,
model agreement, minimum-period and view checks below, and their minimum
periods were 917.8 ps for ``clk`` (model 917.9) and 1,634.6
ps for ``axi_clk`` (model 1,634.4), and their scan description gives
``scan_en`` at 1 in shift. ECO 2 keeps every port, pin, placement and
clock buffer of release 1.2, and the other figures below were not measured
on it. ``make grade1125-handoff`` writes the views of the grade made on
ECO 2, which on the first layouts passed the same checks, with ``clk`` at 885.0 ps minimum (model 885.0) and
``axi_clk`` at 1,634.6 ps (model 1,634.4), and its LEF and every metal and
via layer equal ECO 2's. The derivative's views are not written yet.

``make eco1-handoff`` builds the views below from the final layout of
release 1.2, which is release 1.1 with ECO 1, into ``build/eco1/handoff/``.
``make handoff`` builds the same views of release 1.1 into
``build/handoff/``. Each target then runs the checks below on the views,
and fails if one of them fails. The reports are in ``reports/`` beside the
views.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - View
     - Contents
     - Made by
   * - GDS
     - Final layout. The memories are empty cells, because the kit's memories have no layout.
     - the layout flow, merged in KLayout
   * - LEF
     - Outline, pins, supply pins and obstructions
     - the router
   * - Liberty, SS and FF
     - Port timing at the slow and fast corners, and the minimum period of each clock
     - the router's timer, from sign-off's SPEF
   * - Scan netlist and scan description
     - Final netlist with the chains, and each chain's order, length and inversion
     - the layout flow
   * - SPEF
     - Extracted parasitics at SS, TT and FF
     - sign-off's own extraction of the final DEF
   * - SDC, functional and shift
     - The block's constraints of each mode, with the reference registers of SS
     - OpenROAD, the timer that sign-off runs, from the final DEF and sign-off's SS SPEF
   * - Power report
     - Standard-cell power at TT from the idle, 30% occupancy and full-load runs, with the memories shown apart as estimates
     - the project's power script, with sign-off's TT SPEF

The views are named ``vertexer.gds``, ``vertexer.lef``,
``vertexer_SS.lib``, ``vertexer_FF.lib``, ``vertexer.v``,
``vertexer_scan.json``, ``vertexer_{SS,TT,FF}.spef``,
``vertexer_func.sdc``, ``vertexer_shift.sdc`` and ``vertexer_power_TT.txt``.

Sign-off reads the kit's flip-flop Liberty with the ``when`` condition
(``(ENA) + (!ENA * SE)``) taken out of the clock gates' clock arcs, and the
read-back below does the same. Read those libraries the same way when you
time the block flat, so that the clock passes every gate as in sign-off.

The SPEF files are the parasitics that sign-off's slack check reads. The kit
has one set of extraction rules, so the three files hold the same wires and
the same values, and the corner comes from the Liberty that you read with
them. The instance names hold dots, brackets and ``$``. Read a file into
your top with ``read_spef -path`` and the block's instance name, and check
that no net is left unannotated, as the read-back below does.

Note that OpenSTA puts the ``*P`` node of a port net read with ``-path``
on the block's hierarchical pin, so the 458 nets on the block's ports come
out partially unannotated (``report_parasitic_annotation``). The read-back
therefore reads those nets a second time, named from the top: each port
net takes its port's name, and its other nodes take the instance prefix.
Do the same, or join the block's port nets to your own top nets, before you
trust the port timing.

Each timing model is written in a session of its own corner, with that
corner's SPEF and the functional constraints without a driving cell on the
clock pins, and with the router's timer set to time each input of a gate
alone, as sign-off does. The models carry this convention:

- Setup and hold arcs carry the block's 5% derates (late data, early
  clock) and its 10% on the memories. Do not derate them again.
- Clock-to-output and the ``lane*_last`` to ``lane*_ready`` arcs are
  nominal. Give the model the same 5% cell derates as your other cells,
  0.95 early and 1.05 late.
- Both clock-to-output arcs are given, the early one from the early clock
  and data, the late one from the late.
- No input driver is in the model. Your own drivers and loads set the
  slews at the pins.
- Time the block with propagated clocks, because the arcs include the
  block's clock tree.
- The reset ports' bound of 470 ps (``set_max_delay -ignore_clock_latency``
  from ``rst_n`` and ``axi_rst_n``) counts no clock latency, while the
  model's check arc on those pins holds the block's latency. The model
  therefore cannot give that bound's slack. Take it from the flat netlist
  and SPEF, or from the table below.

Port budgets count from a reference register inside the block, the register
nearest the mean clock arrival at that corner, which sign-off picks in each
session. To turn a budget into a figure at the pin, add the register's
arrival to the budget: its late arrival for the launch of an input and the
capture of an output at setup, its early arrival at hold. The pin figure so
made is within 5 ps of the flat timing, the credit for the clock path that
the reference register shares with the port's own register. The
functional SDC names the registers of SS.

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - Corner
     - Reference register
     - Early
     - Late
   * - Release 1.1
     - ``clk``
     - SS
     - ``u_record.record[86]$_DFF_P_``
     - 272.0 ps
     - 326.8 ps
   * - Release 1.1
     - ``axi_clk``
     - SS
     - ``u_axi_regs.g_eta_edge[10].entry_low[0]$_SDFF_PP1_``
     - 267.8 ps
     - 321.3 ps
   * - Release 1.1
     - ``clk``
     - FF
     - ``u_jet_fill_l1.old_data[58]$_DFF_P_``
     - 163.0 ps
     - 190.9 ps
   * - Release 1.1
     - ``axi_clk``
     - FF
     - ``u_axi_regs.g_cos[57].entry_high[3]$_SDFF_PP0_``
     - 154.3 ps
     - 180.5 ps
   * - Release 1.2 and the grade
     - ``clk``
     - SS
     - ``u_jet_search.g_window[2].word_value[3][9]$_DFF_P_``
     - 275.9 ps
     - 327.9 ps
   * - Release 1.2 and the grade
     - ``axi_clk``
     - SS
     - ``u_axi_regs.g_eta_edge[14].entry_high[7]$_SDFF_PP0_``
     - 268.0 ps
     - 321.8 ps
   * - Release 1.2 and the grade
     - ``clk``
     - FF
     - ``u_track_store.g_count[1].count_pairs[3]$_DFF_P_``
     - 164.6 ps
     - 192.2 ps
   * - Release 1.2 and the grade
     - ``axi_clk``
     - FF
     - ``u_axi_regs.g_eta_edge[2].entry_low[1]$_SDFF_PP1_``
     - 153.6 ps
     - 181.5 ps

Each model gives the minimum period of each clock as the period less
sign-off's worst setup slack between registers and memories of that clock
at SS in the functional mode, with the setup uncertainty counted. Paths
from or to ports and paths between the clocks are left out, because the
port budgets and the clock relation fix them.

.. list-table::
   :header-rows: 1

   * - Part
     - ``clk`` period
     - ``clk`` minimum
     - ``axi_clk`` period
     - ``axi_clk`` minimum
     - ``axi_clk`` to ``clk`` slack
   * - Release 1.1
     - 941 ps
     - 904.2 ps (model 904.3)
     - 1,882 ps
     - 1,247.1 ps (model 1,247.1)
     - no such path
   * - Release 1.2
     - 941 ps
     - 905.8 ps (model 905.9)
     - 1,882 ps
     - 1,633.6 ps (model 1,633.5)
     - +21.2 ps
   * - 1.125 GHz grade
     - 888 ps
     - 885.0 ps (model 885.0)
     - 1,776 ps
     - 1,633.6 ps (model 1,633.5)
     - +6.5 ps

The last column is the threshold path of ECO 1, from the
``JET_SEED_MIN`` register (``axi_clk``) to the record's seed slots
(``clk``), one ``clk`` period, which the minimum periods leave out.

The reset ports' 470 ps bound has this slack on the flat netlist, with the
reset at the pin at the clock's edge there. A reset that reaches the pin
later than that edge takes the difference off the slack. The models read
161 to 275 ps more, because their check arcs hold the clock latency.

.. list-table::
   :header-rows: 1

   * - Part
     - ``rst_n`` at SS
     - ``axi_rst_n`` at SS
     - ``rst_n`` at FF
     - ``axi_rst_n`` at FF
   * - Release 1.1
     - 397.8 ps
     - 418.8 ps
     - 429.6 ps
     - 442.8 ps
   * - Release 1.2 and the grade
     - 396.6 ps
     - 418.7 ps
     - 429.0 ps
     - 442.7 ps

The views were checked against sign-off in the run "Release 1.3.1". The
delivered netlist, held as one instance in a wrapper and read with each
corner's SPEF, gives every port and the worst register path of each clock
the slack that sign-off gives, within 1 ps, setup and hold, SS and FF, in
both modes. The models, timed in a wrapper under budgets counted from the
clock pin, give every port but the two resets the same setup and hold
slack as that flat netlist within 1 ps. Each model's minimum periods equal
the table above within 1 ps. Each of these checks was seen to fail on views
written as release 1.3 wrote them (``make handoff-checks-bad`` and its
counterparts for ECO 1 and the grade).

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
are those of release 1.2 with ECO 2, so you can place either part in the
same spot of the top. Only the threshold-voltage flavour of 111 cells
differs, which changes the implant layers and nothing on a metal or via
layer. Give it
the same clock relation (``axi_clk`` rising on every second ``clk`` edge,
at most 15 ps of skew between the pins), the same uncertainties and the
same port budgets in picoseconds. The table above holds for the grade with
two rows changed: ``lane*_last`` to ``lane*_ready`` leaves the block 108 ps
(888 - 376 - 376 - 28), and ``rec_ready`` leaves
390 ps to the output stage's load enable.

``make grade1125-handoff`` builds the grade's views into
``build/grade1125/handoff/`` with the same names and by the same tools as
those of release 1.2 with ECO 2, and compares the grade's LEF and GDS with
those of ECO 2 (``reports/eco2.txt`` there). Its Liberty models and SDC are
at the grade's clocks, and its power report at 888 ps. No swapped cell lies
on a port path, so the hold that the lane and AXI inputs need is as given
above.

The ``axi_clk`` minimum period of both parts is set by the AXI read path
inside the register file, from ``u_axi_regs.read_word[0]`` to
``u_axi_regs.s_axi_rdata[1]``, one full ``axi_clk`` cycle. It was 1,247.1 ps
in release 1.1 (table above): ECO 1's area recovery downsized four drivers
of the read-address decode on that path, and the patched read multiplexer
of the threshold register spans the register file.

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
   * - Hand-off views
     - The netlist with each SPEF read back flat against sign-off's slacks, the models against that flat read, the minimum periods against sign-off, and the reference registers against sign-off's picks

Several things were not checked. The memories have only typical Liberty
views, so their timing at SS and FF rests on a 10% derate, and every figure
that depends on it (memory paths, hold at the memory inputs, the memories'
power and their share of the IR drop) is an estimate. DRC and LVS do not see
inside the memories. No scan patterns were generated, so capture coverage is
unknown. Dynamic IR drop, electromigration and crosstalk were not analysed.
The Liberty views were compared with the flat netlist in a wrapper, not
with a real top, and the pin skew between the clocks above 15 ps is covered
by no view. The block is not yet signed off, and its open misses stand, each with
its figure, among the pending items of its sign-off configuration.
