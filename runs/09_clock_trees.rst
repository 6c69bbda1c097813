Clock trees balanced once routed
================================

The run "Whole sign-off" left the two trees 1.2 ps apart in mean at SS at
the tree stage, and 20 ps apart once routed (``clk`` 236.3 ps, ``axi_clk``
256.3 ps). Skew across both clocks then came to 35.8 ps at SS, against the
30 ps of the specification. This run found the cause in the wire estimate
of the back end, fixed it, and took the layout from the placed design
through ``make cts``, ``make route``, ``make final`` and ``make gds`` (4
threads), then ``make clock-report`` and ``signoff run
signoff/vertexer.toml --only timing``.

Cause
-----

Every step of the tree stage (the tree builder, the macro taps and the
balance buffers at the root of the earlier tree) times the clock nets on the
router's estimate. That estimate took the platform's per-layer values from
``setRC.tcl``, while every figure after routing comes from extraction with
``rcx_patterns.rules``. The router prices clock trunks by the layers that it
will route them on and ignores ``set_wire_rc -clock``. The M2 and M3 value
that the tree stage set for the leaves therefore changed nothing. The old
``cts.odb`` gave the same latencies, to 0.1 ps, with M2 and M3, with M5 and
M6, and with the platform's own clock value.

The platform's values price the clock wires about a fifth above
extraction. Summed over the tree nets of the old layout at SS:

.. list-table::
   :header-rows: 1

   * - Wire capacitance
     - Estimate, platform values
     - Estimate, extraction rules
     - Extracted after routing
   * - ``clk`` trunks
     - 898 fF
     - 707 fF
     - 730 fF
   * - ``clk`` leaves
     - 1,535 fF
     - 1,309 fF
     - 1,291 fF
   * - ``axi_clk`` trunks
     - 134 fF
     - 125 fF
     - 132 fF
   * - ``axi_clk`` leaves
     - 645 fF
     - 524 fF
     - 568 fF

The ``clk`` tree reaches 6,464 registers over the whole die with 14.6 mm of
wire, and its first level alone arrived 15 to 16 ps late on the estimate. The
``axi_clk`` tree is compact around the register file, and most of its delay
lies in cells, among them the four balance buffers at its root. The
estimate thus put ``clk`` 22 ps late and ``axi_clk`` 4 ps late, and the
balance buffers made up a gap that routing took away again. With the
extraction rules read, the estimate of the same old ``cts.odb`` foretells the
routed layout:

.. list-table::
   :header-rows: 1

   * - Old layout at SS
     - ``clk`` mean
     - ``axi_clk`` mean
     - Skew across both
   * - Tree stage, platform values
     - 258.7 ps
     - 259.9 ps
     - 26.8 ps
   * - Tree stage, extraction rules
     - 236.7 ps
     - 255.6 ps
     - 34.7 ps
   * - Routed and extracted
     - 236.3 ps
     - 256.3 ps
     - 35.8 ps

Since the estimate alone accounts for the drift to within 1 ps, the routed
layers, the trunk rule, the rehung macro clock pins and the M7 stripes are
not its cause. The routed clock nets keep to what the estimate assumes. The
router takes trunks on M4 to M7 (``set_routing_layers -clock``) and leaves
on the signal layers M2 to M7. In this run the clock report reads:

::

    clocks: clk trunk nets 250 (46 with a rule), 5912 um routed: M2 1%, M3 2%, M4 10%, M5 24%, M6 28%, M7 35%
    clocks: clk leaf nets 441 (0 with a rule), 9291 um routed: M2 14%, M3 41%, M4 25%, M5 8%, M6 6%, M7 4%
    clocks: axi_clk trunk nets 188 (20 with a rule), 893 um routed: M2 12%, M3 21%, M4 22%, M5 14%, M6 20%, M7 11%
    clocks: axi_clk leaf nets 191 (0 with a rule), 3890 um routed: M2 5%, M3 15%, M4 13%, M5 24%, M6 22%, M7 22%

The trunk nets counted here include those behind the clock gates, whose M2
and M3 wire is mostly pin access. Only the trunks of the ungated tree take
the double-spacing rule.

Fix
---

The back-end stages (tree, global and detailed routing) and the clock
report now set their wire values in one step. It takes the platform's
values, sets the clock wire value to the mean of M2 to M7 (24.4 ohm/um
against 24.5 for the routed mix of the old layout), and then sources the
tools' own estimate, which reads the extraction rules (``tools/``). The
clock report reads the constraints before it estimates, so that a report on
``cts.odb`` (``make clock-report CLOCK_CHECKPOINT=cts.odb``) foretells the
routed skew.

Results
-------

Register clock arrivals, in ps, as mean (earliest to latest) and skew.
Before is the layout of "Whole sign-off", its tree stage measured on
``cts.odb`` with the old estimate. After is this run, its tree stage
measured by the clock report on ``cts.odb``. Every figure comes from a
session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Before, tree stage
     - Before, routed
     - After, tree stage
     - After, routed
   * - SS
     - ``clk``
     - 258.7 (253.6 to 280.4), 26.8
     - 236.3 (226.7 to 254.2), 27.6
     - 214.4 (207.4 to 225.8), 18.3
     - 215.0 (207.1 to 228.0), 20.9
   * - SS
     - ``axi_clk``
     - 259.9 (253.9 to 266.8), 13.0
     - 256.3 (250.3 to 262.4), 12.2
     - 212.8 (206.5 to 221.6), 15.1
     - 213.6 (206.6 to 224.4), 17.8
   * - SS
     - both
     - 26.8
     - 35.8
     - 19.2
     - 21.4
   * - TT
     - ``clk``
     - 188.8 (182.6 to 204.8), 22.1
     - 171.8 (164.4 to 185.5), 21.1
     - 156.1 (150.9 to 163.5), 12.6
     - 156.7 (150.3 to 164.6), 14.3
   * - TT
     - ``axi_clk``
     - 188.7 (183.8 to 194.5), 10.7
     - 186.2 (181.4 to 191.2), 9.9
     - 155.0 (150.5 to 160.6), 10.1
     - 155.6 (150.5 to 162.7), 12.2
   * - TT
     - both
     - 22.1
     - 26.8
     - 12.9
     - 14.3
   * - FF
     - ``clk``
     - 150.1 (143.4 to 161.9), 18.5
     - 136.4 (130.1 to 146.7), 16.6
     - 124.4 (119.5 to 130.4), 10.9
     - 125.0 (118.9 to 131.6), 12.7
   * - FF
     - ``axi_clk``
     - 148.1 (143.6 to 152.8), 9.2
     - 146.1 (141.8 to 150.2), 8.4
     - 122.5 (118.7 to 126.5), 7.8
     - 123.1 (118.7 to 128.2), 9.5
   * - FF
     - both
     - 18.5
     - 20.2
     - 11.7
     - 13.0

The trees now stay within 1.4 ps of each other in mean at SS after routing,
where they were 1.6 ps apart at the tree stage. On the true estimate the
tree builder also made a shorter tree: 589 buffers and 12.8 mm of wire for
``clk``, against 696 and 14.6 mm, and 21 ps less routed insertion delay at
SS.
Routing still adds 1 to 3 ps to the latest registers of each tree.

The 18 macro clock pins lie 44 ps ahead of the mean ``clk`` register once
routed at SS (30 ps at TT, 23 ps at FF), against 32.5, 22.0 and 16.5 ps
before. The tree stage aims at 60 ps, and the best taps left 40 to 60 ps.

The rest of the layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 33,299
     - 32,747
   * - Hold buffers at the tree stage and global routing
     - 1,577 and 823
     - 1,164 and 863
   * - Setup at SS, flow
     - +25.5 ps
     - +28.9 ps
   * - Hold at FF, flow
     - +6.6 ps
     - +9.2 ps
   * - Routing violations
     - 0
     - 0

Sign-off's timing checks on this layout (``--only timing``, 15 minutes)
all pass:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=0.941 setup_slack_ns=0.035375 hold_slack_ns=0.009349
    SIGNOFF PARTIAL vertexer (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - After
   * - Setup at SS
     - +38.7 ps
     - +35.4 ps
   * - Hold at FF
     - +7.7 ps
     - +9.3 ps
   * - Mean arrival at SS, ``clk`` and ``axi_clk``
     - 239.3 ps and 255.7 ps
     - 216.6 ps and 214.7 ps
   * - Clock skew
     - 29.1 ps
     - 20.7 ps
   * - Port register skew
     - 10.8 ps
     - 5.6 ps
   * - Clock slew
     - 26.2 ps
     - 30.1 ps

Setup at SS lost 3.3 ps. The worst path now runs inside the peak scan,
from ``u_peak_scan.key_current[0][3]`` to ``u_peak_scan.upper_valid``, and
touches neither a macro nor the other clock.

Not checked
-----------

This run did not repeat the whole sign-off, the power script or the IR
analysis on the new layout. The shorter tree and the 373 fewer hold buffers
should lower the idle and full-load power, which remains to be measured.

Trunk registers fed at the mean
===============================

With unit clock gates near the root of each unit's subtree, about 43 clk
registers stay on the ungated trunk: the phase bit, the reset
synchronizers and a few ready and busy flags. The tree builder meets the
later registers behind the gates by giving these trunk registers delay
chains of their own, up to eight ``BUFx4`` stages deep. The whole sign-off
of the integration layout then failed one item:

::

    FAIL clocks: port_skew/func/SS/clk: 0.049505 ns (at most 0.04705), u_sync_rst.q$_DFF_P_/CLK at 0.3194, mean 0.2699; 1 of 356 port registers over

This run took the same placed design through ``make cts`` and ``make
final`` (4 threads), then ``make clock-report`` and ``signoff run
signoff/vertexer.toml --only clocks,slack``.

Cause
-----

The macros are hung on the register tree 60 ps ahead of the mean, and the
only ungated nets that arrive that late are the trunk registers' delay
chains. Every macro buffer therefore taps one of them, and six of the ten
sit on nets driven by a ``BUFx4`` (four on ``clknet_3_2_0_clk`` alone),
with the wire to the buffer in front of the macro on the tap net. That
load slows every later stage of the chain. Timed on the integration
``cts.odb`` at SS, with the macro buffers in place and with their inputs
taken off:

.. list-table::
   :header-rows: 1

   * - Register
     - With the macro taps
     - Taps taken off
   * - ``u_sync_rst.meta``
     - 314.2 ps
     - 272.6 ps
   * - ``u_jet_fill_l0.unit_busy``
     - 313.3 ps
     - 271.8 ps
   * - ``u_jet_search.unit_busy``
     - 302.7 ps
     - 280.5 ps
   * - ``u_track_store.unit_busy``
     - 300.1 ps
     - 280.0 ps
   * - ``u_lane_in_l0.unit_busy``
     - 294.5 ps
     - 274.3 ps
   * - ``u_event_ctrl.phase``
     - 272.0 ps
     - 272.0 ps
   * - Mean of the clk registers
     - 268.2 ps
     - 267.6 ps

The tree builder itself left the trunk registers within 13 ps of the mean.
The reset synchronizer's two flops share one leaf with the busy flags of
the jet fill, at the end of the chain below ``clknet_3_2_0_clk``.

Fix
---

The tree stage now feeds the trunk registers again once the macros are
hung. Each ungated leaf buffer that clocks at most 64 registers, directly
or through a clock gate, and whose registers miss the clock's mean by
more than 5 ps, is connected to the trunk net within 50 um whose timed
arrival brings its registers nearest the mean (the best eight by estimate
are timed). Chain buffers left without a load are removed. The stage
writes every port register's arrival at SS before and after this step to
``reports/port_registers.rpt`` (296 port registers of ``clk`` and 84 of
``axi_clk``). The tree build, the macro taps, the balance of the two
trees and the trunk rule are unchanged. From the stage's log:

::

    flow: trunk_built 296 port registers of clk, mean 268.5 ps at SS, worst +46.1 ps at u_sync_rst.meta$_DFF_P_/CLK
    flow: clk trunk leaf clknet_leaf_21_clk, 7 registers from 313.7 to 266.4 ps at SS (mean 268.5), fed from clknet_5_5_0_clk
    flow: clk trunk leaf clknet_leaf_22_clk, 4 registers from 303.5 to 267.7 ps at SS (mean 268.5), fed from clknet_5_5_0_clk
    flow: 11 trunk leaves fed again, 14 idle chain buffers removed
    flow: trunk_fed 296 port registers of clk, mean 268.3 ps at SS, worst +33.9 ps at u_lane_in_l0.boundary_fields[31]$_DFF_P_/CLK

Results
-------

Before is the integration layout with its sign-off. After is this run.
Offsets are from sign-off's reference register at the mean of each clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Latest clk register from the mean, SS
     - +49.5 ps (``u_sync_rst.q``)
     - +37.0 ps (``u_lane_in_l0.boundary_fields[29]``)
   * - Latest clk register from the mean, TT
     - +36.2 ps (``u_sync_rst.q``)
     - +29.0 ps
   * - Latest clk register from the mean, FF
     - +27.3 ps (``u_sync_rst.q``)
     - +23.7 ps
   * - Worst ``axi_clk`` register from the mean, SS
     - +6.2 ps
     - +6.1 ps
   * - Setup at SS, sign-off
     - +33.2 ps
     - +26.3 ps
   * - Hold at FF, sign-off
     - +8.1 ps
     - +9.2 ps
   * - Setup at SS and hold at FF, flow
     - not kept
     - +3.3 ps and +9.4 ps
   * - Cells
     - 32,444 after the tree stage
     - 33,209 final (32,451 after the tree stage)

Sign-off's timing checks on this layout pass:

::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 804 s
    figures: period_ns=0.941 setup_slack_ns=0.026285 hold_slack_ns=0.00915

The project's clock report still fails its own 30 ps limit at every
corner:

::

    SS     clk           6446     257.0     268.7     306.2      49.1
    SS     both          7701     257.0     268.6     306.2      49.1
    TT     both          7701     186.1     194.6     224.0      37.9
    FF     both          7701     147.0     154.2     178.3      31.4

Open
----

The latest registers are now the ``boundary_fields`` flops of
``u_lane_in_l0``, behind their own clock gate (``u_gate_boundary``), whose
clock pin is the only load of a trunk leaf. They were already 33.8 ps late
before this step, and the step did not catch them. Why their leaf was not
counted with its registers behind the gate is not yet understood. A trial that let it feed leaves
of up to 256 registers and took them twice left those flops where they
were, moved others by up to 16 ps through the load on their new nets,
and was dropped. Setup at SS lost 6.9 ps against the integration layout.
The new worst path was not examined. Tapping the macros off the trunk
chains, from buffers of their own at the root, would remove the cause
rather than correct its effect, and remains to be tried. The rest of
sign-off, the power script and the IR analysis were not run on this
layout.

Macros on a branch of their own
===============================

The run "Trunk registers fed at the mean" passed sign-off's port skew, but
the clock report still read 49.1 ps across both trees at SS. This run took
the same placed design through ``make cts`` and ``make final`` (4
threads), then ``make clock-report`` and ``signoff run
signoff/vertexer.toml --only clocks,slack``.

Cause
-----

The late ``boundary_fields`` flops of ``u_lane_in_l0`` sit behind
``u_gate_boundary_track``, whose clock pin shared the leaf
``clknet_leaf_10_clk`` with the buffer of ``u_hist_l0_b``. Timed on the
``cts.odb`` of that run at SS:

::

    u_lane_in_l0.boundary_fields[29]$_DFF_P_/CLK     302.6 ps  clknet_leaf_0__08748_, fanout 39, BUFx8
    clkbuf_leaf_0__08748_/A                         252.7 ps  gate output
    u_lane_in_l0.u_gate_boundary_track.u_icg/CLK    209.1 ps  clknet_leaf_10_clk, BUFx4
    clkbuf_leaf_10_clk/A                            160.1 ps  clknet_3_0__f_clk

The ``BUFx4`` leaf buffer, which also drove the wire to the macro's
buffer, took 49 ps. The trunk step passed this leaf over, because the search for its
registers stops at a macro and returned none. The cause is the same as
that of the late reset synchronizer: a macro tapped from a net that
clocks registers.

Fix
---

The macros no longer tap the register tree. Once the tree is built, each
macro gets a ``BUFx12f`` in front of its pin edge, and each of the five
macro columns a line of ``BUFx12f`` repeaters from the root buffer, at most
40 um apart. A ``BUFx4`` beside the root buffer, on the ``clk`` port's
net, drives the five lines, and delay buffers go in before it until the
latest column reaches the target, 60 ps ahead of the register mean at SS.
Each earlier column then gets delay buffers of its own, and the last
buffer of every chain is sized to what remains. The branch takes 31
buffers. Only the input of one ``BUFx4`` loads the register tree, and the
trunk step never taps a branch net. From the stage's log:

::

    flow: registers of clk at 267.8 ps at SS, macros aimed at 207.8 ps, branch from clk
    flow: macro column 2, 2 macros 107 um from the root, 3 repeaters
    flow: 1 shared delay buffers, macro column 0 2.8 ps from the target at SS
    flow: macro column 4, 2 delay buffers, 7.9 ps from the target at SS
    flow: 18 macro clock pins from 194.9 to 210.4 ps at SS, target 207.8 ps

The trunk step also changed in two ways. A leaf buffer whose only load is
one clock gate now counts, whatever the registers behind the gate (the
unit gates and ``u_gate_boundary_track``, with 75 registers, among them).
Each candidate feed is also judged by how far all trunk leaves of the
clock miss the mean, not by the moved leaf alone. In a trial without
that, the moves loaded the nets of other leaves and left the worst port
register at +16.2 ps (the reset synchronizer), against +5.9 ps before the
step. In this run every gate-only leaf lay
within the 5 ps tolerance after the branch, so none was moved, and the
step moved 3 small leaves and removed 4 idle chain buffers.

Results
-------

Register clock arrivals from the clock report on the routed layout, in
ps, as earliest, mean and latest, and skew. Before is the layout of the
run "Trunk registers fed at the mean".

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Before
     - Skew before
     - After
     - Skew after
   * - SS
     - ``clk``
     - 257.0, 268.7, 306.2
     - 49.1
     - 260.2, 271.7, 283.9
     - 23.7
   * - SS
     - ``axi_clk``
     - 262.7, 268.6, 274.7
     - 12.0
     - 264.6, 270.0, 275.7
     - 11.1
   * - SS
     - both
     - 257.0, 268.6, 306.2
     - 49.1
     - 260.2, 271.4, 283.9
     - 23.7
   * - TT
     - ``clk``
     - 186.1, 194.8, 224.0
     - 37.9
     - 188.6, 197.7, 210.9
     - 22.3
   * - TT
     - ``axi_clk``
     - 188.9, 193.6, 198.2
     - 9.3
     - 190.6, 194.7, 198.9
     - 8.3
   * - TT
     - both
     - 186.1, 194.6, 224.0
     - 37.9
     - 188.6, 197.2, 210.9
     - 22.3
   * - FF
     - ``clk``
     - 147.4, 154.7, 178.3
     - 31.0
     - 149.5, 157.6, 169.8
     - 20.4
   * - FF
     - ``axi_clk``
     - 147.0, 151.6, 155.5
     - 8.5
     - 148.5, 152.4, 156.1
     - 7.6
   * - FF
     - both
     - 147.0, 154.2, 178.3
     - 31.4
     - 148.5, 156.7, 169.8
     - 21.4

The trees lie 1.7 ps apart in mean at SS. The latest ``clk`` registers
are now ``u_hist_fill_l0.fill_idle`` at SS and ``u_hist_fill_l0.unit_busy``
at TT and FF. The 18 macro clock pins lie 68.4 ps ahead of the mean
``clk`` register at SS (195.4 to 209.5 ps), 47.7 ps at TT and 37.5 ps at
FF, against 38.9, 24.3 and 16.8 ps before, where they spread over 46 ps.

The rest of the layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells, final
     - 33,209
     - 32,840
   * - Hold buffers at the tree stage
     - 1,790
     - 1,433
   * - Trunk nets with the double-spacing rule
     - 44
     - 74, the branch included
   * - Setup at SS and hold at FF, flow
     - +3.3 ps and +9.4 ps
     - +10.4 ps and +0.8 ps
   * - Routing violations
     - 0
     - 0

Sign-off's timing checks on this layout pass:

::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 721 s
    figures: period_ns=0.941 setup_slack_ns=0.038427 hold_slack_ns=0.009888

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - After
   * - Setup at SS
     - +26.3 ps
     - +38.4 ps
   * - Hold at FF
     - +9.2 ps
     - +9.9 ps
   * - Mean arrival at SS, ``clk`` and ``axi_clk``
     - 268.6 ps and 267.6 ps
     - 271.2 ps and 268.4 ps
   * - Clock skew
     - 48.9 ps
     - 24.0 ps
   * - Latest port register from the mean, SS, TT and FF
     - +37.0, +29.0 and +23.7 ps
     - +9.9, +11.9 and +11.2 ps
   * - Clock slew
     - 36.8 ps
     - 37.7 ps

Open
----

The macros now lie 68 ps ahead of the registers at SS once routed, 8 ps
more than aimed at. Their mean came out 5 ps ahead of the target at the
tree stage, as the delay buffers come in whole steps, and the register
mean moved 4 ps later between the branch and routing. Their input hold
and output setup both pass in sign-off. The flow's own hold margin at FF
after routing fell to +0.8 ps, against sign-off's +9.9 ps. The whole
sign-off, the power script, the IR analysis and ``make gds`` were not run
on this layout. The branch adds 31 clock buffers that toggle when the
units are idle, while the tree stage placed 357 fewer hold buffers, so
the idle and full-load power remain to be measured.
