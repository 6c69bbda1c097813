ECO 1
=====

ECO 1 adds the jet seed threshold (``JET_SEED_MIN`` at 0x024, section "Jet
seed threshold" of the specification) to release 1.1's routed database.
This record gives the ECO's stages as the run "Release 1.2" made them at
commit 99356e1 (``make eco1-gds THREADS=8``, then ``make eco1-signoff
THREADS=8``, in the clean checkout where that run had rebuilt release 1.1):
the patched copy and its synthesis, the cones, the patch on the database,
three repair rounds on sign-off's extraction, fill and GDS, and the ECO's
whole sign-off with every own check. The cones gave the same counts (9
registers, 146 rewired pins, 311 gates copied, 124 removed) as in the
working tree, where the ECO was developed.

The patch
---------

The patched copy synthesizes to 28,681 cells against the released 28,520.
The synthesis restructured far more than the change: compared by structure,
3,750 register inputs of the two netlists differ. Compared by simulation of
both netlists from the same random register, port and memory outputs
(32,768 patterns), only the registers that the change reaches differ::

    cone_diff: 9 registers or gates added, 146 register pins with a changed fan-in
    cone_diff: 1210 nets in the new cones, 783 match a routed net by value, 780 of them proved equal
    cone_diff: 9 added, 146 pins rewired, 311 gates copied

The 146 pins are 136 record bits (the phi, eta and low pT byte of each seed
slot; the high pT byte passes unchanged, since a seed with it nonzero
passes every threshold), ``s_axi_rdata[7:0]``, ``s_axi_rresp[1]`` and
``s_axi_bresp[1]``. The 9 are the eight threshold flip-flops and their byte
gate. A net of the new cones is taken from the routed database wherever a
net there gives the same values and an SMT solver proves the two equal, so
only 311 of the 1,210 gates of the new cones are copied. Copying them all
would have added 115 um2.

::

    flow: patch of 320 cells and 146 rewired pins from build/eco1/patch.tcl
    flow: 124 gates left without loads are removed
    flow: u_axi_regs.u_gate_seed_min.u_icg on clknet_leaf_3__08948_ beside u_axi_regs.g_cos\[2\].u_gate_low.u_icg,
          clkbuf_eco_u_axi_regs_u_gate_seed_min_u_icg BUFx4_ASAP7_75t_L for its 8 registers
    flow: u_record.rec_data\[30\]$_DFF_P_ leaves chain 33, whose lockup latch now follows the flop ahead of it
    flow: 8 flops stitched, chains of 196 to 197 flops
    flow: 753 nets touched, 432 of them lose their wires
    flow: 0 routing violations and 0 antenna violations after the patch
    flow: patch added 321 cells, removed 124, resized 0, moved 0, net area +23.31 um2
    cone_check: 10004 register and memory inputs compared, 0 differ
    cone_check: 156 inputs of 155 patched registers, 156 proved equal

The patch connects the new byte gate to a net of the table clock's tree
that it finds by value, which may be any leaf of that tree. The stage then
hangs the gate where the tree builder hung the released byte gates: on the
leaf of the nearest released gate that clocks its register through one
buffer (``g_cos[2]``'s low byte, the nearest such gate to the new register), with
a buffer of that gate's size (BUFx4) behind it, so that the eight new
flip-flops sit as deep in the tree as their neighbours.

The removed gates are those of the old cones, 64 of them the OR gates
that clamped the seeds' pT. Seven ``axi_clk`` chains took one new flop
each. The eighth went into the mixed chain, which gave its last ``clk``
flop ahead of the lockup latch (``rec_data[30]``) to ``clk`` chain 39, so
16 chains hold 197 flops and 24 hold 196 (R21).

Timing and repair
-----------------

The new paths run from the threshold register in the register file,
on ``axi_clk``, to the record's seed slots on the east edge, through a
ripple comparator of seven gates. Unsized, they missed by 169 ps in the
router's reading and by 163 ps in sign-off's.

Each repair round reads sign-off's SS and FF SPEF of the layout before it
(``signoff run signoff/vertexer_eco.toml --only parasitics,slack`` on that
layout's DEF), as the run "Flow and sign-off timing of release 1.1" asks.
It holds every released cell and every net that no new cell touches, so
that repair sizes and buffers only the patch and never an output path that
the router reads 55 ps worse than sign-off; a released cell whose output
breaks a slew or load limit on those wires is freed for repair. The round
then downsizes cells whose outputs keep 60 ps of setup at SS and 10 ps of
hold at FF, one size a pass in up to three passes, until the patch's net
area is 1 um2 under its budget. It puts back each cell whose output then
keeps less than half the setup reserve or breaks a slew or load limit.
Clock cells, the flow's hold buffers and the 2,337 cells between a port and
its first or last register keep their sizes, so that the block's port
timing stays as release 1.1's models give it.

.. list-table:: Setup at SS and hold at FF through the rounds
   :header-rows: 1

   * - Layout
     - Router, own extraction
     - Sign-off
     - Cells changed
   * - patched
     - -168.7 ps, +4.9 ps
     - -162.7 ps, +4.9 ps
     - 321 added, 124 removed
   * - round 1
     - +0.3 ps, +4.6 ps
     - +21.2 ps, +4.4 ps
     - 2 buffers added, 1,095 resized
   * - round 2
     - +0.3 ps, +4.5 ps
     - +21.2 ps, +4.4 ps
     - 86 resized
   * - round 3 (final)
     - +0.3 ps, +4.5 ps
     - +21.2 ps, +4.4 ps (whole sign-off)
     - 9 resized

Round 1 sized the comparator gates and buffered two new nets to +0.4 ps in
its own reading on sign-off's wires of the patched layout, which sign-off
then read as +21.2 ps on the round's own layout. It downsized 1,126 cells
in three passes (of 1,145, 309 and 148 candidates), put 46 of them back,
and recovered 22.83 um2. Round 2 found nothing to repair in timing, freed
one released cell that broke a slew limit on sign-off's wires of round 1
for repair, downsized 96 cells, put 11 back, and recovered 1.25 um2.
Round 3 recovered 0.13 um2 from 9 cells. The router's own extraction reads
the patch's long nets about 20 ps worse than sign-off, as the correlation
run found on release 1.1.

Release 1.1's worst hold was +10.4 ps at FF. The ECO's is +4.4 ps, on the
scan link from ``u_event_ctrl.status_busy`` to a track-store flip-flop's
scan input, with no cell between them, as on the layout of the second
run below (+5.1 ps there). The link has no cell to resize; which of its
clocks or its wire the ECO changed, among the 3,223 nets rerouted, was not
traced. The downsizing reserve looks at the downsized cell's own outputs
and not at the other loads of the nets it touches. The slack stays
positive, so this was not repaired.

Area
----

The patch came to 23.31 um2 (8 scan flip-flops, the gate and its clock
buffer 3.28 um2, 311 gates 31.45 um2, less 124 gates of the old cones,
11.42 um2), and repair added 0.22 um2. Downsizing recovered 24.21 um2, so
the final layout holds 0.69 um2 less than release 1.1's (5,855.28 against
5,855.97 um2 of cells and taps). The floorplan check's figure for the ECO
is release 1.1's placed figure plus this net area (R20)::

    check: placed area 10388.97 um2 plus -0.69 um2 of the ECO's net placed area
    check: utilization 55.0%, target 52% plus at most 3 points

Sign-off and own checks
-----------------------

The whole sign-off of the ECO's configuration on the final layout::

    PASS  slack        36 of 36 items, setup +21.2 ps at SS, hold +4.4 ps at FF
    PASS  clocks       port skew 6.0 ps at SS, 8.2 ps at TT; slew 44.5 ps at TT (at most 60)
    PASS  frozen       7 of 7 items: ports, clock_tree, placement, pins, pin_order, outline, listed
    PASS  goals        cells added 323 (at most 340), removed 124 (150), resized 1,118 (2,000),
                       moved 0 (0), nets rerouted 3,223 (5,000); interval 298, latency 486
    PASS  equiv        7,868 of 7,868 registers' next states proved equal to the patched synthesis
    PASS  rtl          7,868 of 7,868 proved equal to the patched RTL
    PASS  gatesim      22 of 22: every locked testbench run on the patched synthesis and the
                       final netlist, from three random states and all ones
    PASS  ir           drop/VDD 0.998 %, drop/VSS 0.887 % (at most 3)
    PASS  coverage     lines 99.7 %, branches 99.4 %
    PASS  mutants      27 of 30, and 17 of 20 in control
    PASS  drc, lvs     memories as black boxes from their LEF
    SIGNOFF PASS vertexer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Own checks on the ECO layout
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - 40 of 40 chains shift, 16 of 197 flip-flops and 24 of 196 (R21)
   * - Four-state reset, final netlist
     - 9 of 9 control outputs known after reset
   * - SLVT share
     - 7.6% (limit 32%)
   * - Gated flip-flops
     - 99.5% (limit 92%)
   * - Clock report
     - 19.4 ps at SS, 19.9 ps at TT and 22.5 ps at FF across both trees (limit 30 ps); the earliest ``axi_clk`` register at SS is a new flip-flop, at 289.3 ps
   * - Floorplan check
     - pass, 55.0% with the ECO's net placed area of -0.69 um2
   * - Power at TT, final netlist with sign-off's TT wires
     - idle 9.2% (limit 15%), pass. 30% occupancy 55.9% (limit 50%), fail

::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.557      2.535      0.039      7.131   100.0%
    partial               5743        30.0%      2.540      1.404      0.039      3.984    55.9%
    idle                  2999            -      0.414      0.202      0.038      0.653     9.2%

The 30% figure did not rise: 3.984 mW against release 1.1's 3.999 mW.
Full load fell more, from 7.163 to 7.131 mW, so the ratio rose from
55.83% to 55.87%, shown as 55.9%. The ECO downsized 1,118 cells; the
fall was not traced further.
The ratio stays open in ``signoff/pending``.

Failures on the way
-------------------

- The first cone copy took a net of the database whenever its driver had
  the name and function of the released synthesis's driver. The flow's
  repair had rebuilt some released cones under the same names, so seven
  read-data and response registers got wrong logic. Sign-off's gate-level
  run of the workload read STATUS as 0xf8, and a new check that simulates
  every register input of the patched netlist against the patched
  synthesis found 8 inputs that differ. The cones now match nets by the
  database's own simulated values, and the check runs after the patch and
  after the final stage (0 of 10,004 differ).
- Matching by random simulation alone then took a net for the threshold
  gate's enable that equals the right decode on every pattern but one rare
  address. Sign-off's equivalence and gate-level runs failed on it. Each
  match is now proved by an SMT solver before it is used (3 of 783
  refused), and the check proves the inputs of every patched register; it
  fails on that netlist.
- New registers were first created under their plain names, where the
  database keeps escaped ones (``seed_min\[0\]``). Sign-off's extraction
  then left 30 nets without parasitics and read setup as -21 ps instead of
  -225 ps.
- Downsizing took one inverter (``_30576_``) to x1, which left 349 ps of
  slew against 320 ps in sign-off's electrical check. Such swaps are now
  undone.
- The scan chain trace first stopped at inverter pairs that repair had put
  on scan paths, and at a lockup latch that the flow had resized.
- The first run from a clean checkout (commit 95b3df9) gave SIGNOFF FAIL on
  sign-off's clock slew (61.3 ps at TT against 60, at the eight new
  flip-flops), and the own clock report read 44.7 ps of skew at SS. The
  patch had hung the new gate on a table-clock leaf 25 um away, and the
  ICGx1 drove the eight flip-flops alone, so they came 37 ps after the
  other ``axi_clk`` registers. The same run's floorplan check failed at
  55.0% + 8.86 um2: the area budget of 9.4 um2 had been misread from the
  rounded 55.0%, where the released placed figure leaves 0.37 um2. The
  gate is now hung as described under "The patch", the budget is 0.3 um2,
  and the goals on resized cells and rerouted nets were set again from
  that budget before the second run (2,000 and 5,000, from 1,200 and
  3,500).
- The second run's layout passed the whole sign-off and every own check
  but power, and its hand-off models then showed port timing that the
  patch had not meant to move: a comparison with release 1.1's models
  (``scripts/compare_liberty.py``) found input hold up to 46 ps higher (``lane1_data[22]``, 200.4 to
  246.4 ps at SS) and clock-to-output up to 25 ps later
  (``rec_data[113]``). Area recovery had downsized 661 of the flow's hold
  buffers from x4 to x3, which at their light loads are faster, and
  buffers on the output paths. Recovery now leaves the hold buffers and
  every cell between a port and its first or last register at their
  sizes, and takes up to three passes a round to find the area elsewhere.
- On the way to that rule, the first trace of port paths also started from
  the supply ports and took in 31,213 cells, so nothing was left to
  downsize; the second skipped the inputs of a cell that it had already met
  from an input port, so the reset buffers ahead of ``lane1_ready`` were
  downsized and its clock-to-output rose by 27 ps at SS. The first showed
  in the stage's own count, the second in the same Liberty comparison. A
  cell that round 1 downsized also broke the slew limit in round 2 (325 ps
  against 320), where only that round's own downsizing could be undone;
  such a cell is now freed for repair in the next round.
