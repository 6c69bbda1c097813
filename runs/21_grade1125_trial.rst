Trial of the 1.125 GHz grade
============================

The trial timed release 1.2's routed layout, as make rebuilds it, at the
grade's clocks: ``clk`` at 888 ps and ``axi_clk`` at 1776 ps, with the
released uncertainties and port budgets (``signoff/vertexer_1125.toml``).
It ran in the working tree whose build had made release 1.2 at commit
99356e1, in two steps, the first at commit 607fa6e and the second with the
script of commit 8fcb81e. The run "Release 1.3" repeated both from a clean
checkout and gave the same report line for line:

- sign-off's extraction and timing of the layout (``signoff run
  signoff/vertexer_1125.toml --only parasitics,slack -D
  layout=build/eco1/final/vertexer.def``), both modes at SS, TT and FF
- ``grade1125/trial.tcl`` on the same DEF and sign-off's SPEF, which
  classes the failing endpoints, bounds what swaps can give and counts the
  scan links that limit a flip-flop swap (``make grade1125-trial``, which
  also runs the first step)

Sign-off
--------

Only setup in the functional mode at SS fails. Hold is release 1.2's,
since it does not depend on the period, and shift runs at 5 ns as before::

    FAIL  slack        35 of 36 items passed, 289 s
            fail setup/func/SS: -0.031792 ns (at least 0), u_axi_regs.seed_min[1]$_SDFF_PP0_/QN to
                 u_record.record[476]$_DFF_P_/D; 159 of 16895 endpoints miss, by 1.652 ns in all
    figures: period_ns=0.888 setup_slack_ns=-0.031792 hold_slack_ns=0.004351

============ ============ ============
Mode, corner Worst setup  Worst hold
============ ============ ============
func, SS     -31.8 ps     +27.0 ps
func, FF     +51.1 ps     +4.4 ps
shift, SS    +68.7 ps     +27.0 ps
shift, FF    +236.8 ps    +4.4 ps
============ ============ ============

Failing endpoints by class
--------------------------

The trial script reads the layout in the timer that sign-off runs and
gives the same 159 endpoints and the same total. The router's own timer
read 184 endpoints and -1.938 ns with the same SPEF and constraints: its
slow-corner delay of some arcs differs from sign-off's by up to 20 ps
(AO332x1_ASAP7_75t_L on a jet-search path, 87.1 against 68.0 ps), so the
grade's stages run in sign-off's timer (``tools/README.rst``).

================================ ====== ========= ========== ====================================================
Class (clock pair, unit, kind)   Ends   WNS (ps)  TNS (ps)   Worst endpoint
================================ ====== ========= ========== ====================================================
axi_clk to clk, record           107    -31.8     -1355.1    ``u_record.record[476]``
clk to clk, association          13     -17.8     -88.6      ``u_assoc.g_sum[3].sum_py[20]``
clk to clk, lane 1 input         8      -14.1     -67.3      ``u_lane_in_l1.derive_above[3]``
clk to clk, peak scan            13     -11.0     -62.8      ``u_peak_scan.upper_valid``
clk to clk, jet search           15     -7.0      -62.0      ``u_jet_search.g_list[1].half_value[3][0]``
clk to clk, lane 0 input         1      -7.0      -7.0       ``u_lane_in_l0.derive_above[3]``
clk to clk, jet-map 1 gate       1      -6.9      -6.9       memory gate enable of ``u_jetmap_l1_a``
clk to clk, histogram 0 gate     1      -2.3      -2.3       memory gate enable of ``u_hist_l0_a``
================================ ====== ========= ========== ====================================================

- The record class is ECO 1's threshold path, from ``u_axi_regs.seed_min``
  through the comparator and the seed slots' multiplexers to the record
  bits, one ``clk`` period from an ``axi_clk`` edge. It read +21.2 ps at
  941 ps and loses the whole 53 ps of the period.
- The association sums and the peak scan keys are the paths of release
  1.1's closure (+36.8 to +48.9 ps at 941 ps). The lane input class is the
  derived-bin registers behind the skid buffer's count.
- Memory paths all pass: the worst is +10.7 ps, from the event
  controller's clear flag to a jet map's write data. The macros keep their
  own timing.
- Port paths all pass: ``lane1_ready`` +2.9 ps and ``lane0_ready`` +8.0 ps
  from ``lane?_last``, the 105.1 ps inside the block against the 108 ps
  that the budgets leave at 888 ps. ``rec_ready`` reaches the output
  stage's gate enable with +40.7 ps and the beat counter with +94.6 ps.
- Paths inside ``axi_clk`` have 1776 ps. The hand-off models of release
  1.2 give ``axi_clk`` a minimum period of 1,681.5 ps at SS, set by the
  AXI read path from ``u_axi_regs.read_word[0]`` to ``s_axi_rdata[1]``,
  a full ``axi_clk`` cycle and not the threshold path. That path passes at
  1776 ps with +95.4 ps in the hand-off view and +142.4 ps in sign-off's.

What swaps can give
-------------------

The failing paths hold 743 cells that have other flavours (211 RVT, 172
LVT and 360 SLVT), leaving out the registers, clock gates, memories, port
buffers and the hold buffers of the repair stages. The trial swapped all
of them to LVT, and then to SLVT, timed each time and put the layout back:

=================================== ======= ========= =========
Swap of every such cell             Ends    WNS (ps)  TNS (ps)
=================================== ======= ========= =========
none (release 1.2)                  159     -31.8     -1652.0
to LVT (211 cells)                  32      -17.8     -156.4
to SLVT (383 cells)                 3       -2.6      -3.0
=================================== ======= ========= =========

LVT clears the record class alone. The association paths are LVT and SLVT
already and need SLVT throughout. With every cell of the paths in SLVT,
one peak-scan path (``upper_bin[6]``, -2.6 ps) and two jet-search paths
(-0.4 ps) still miss, so a few launching flip-flops must be swapped as
well. A flip-flop swap takes clock-to-output off its own scan link, a wire
to the next scan input: about 6 ps at FF from RVT to LVT and 10 ps to
SLVT (review R31). Of the 6,813 flip-flops that drive a scan input, one
has under 6 ps of hold on that link at FF and one 6 to 10 ps; the 17
launching flip-flops of failing paths that drive one all have 10 ps or
more.

No class needs more than swaps: no size, buffer, moved cell or clock
change, so the grade keeps release 1.2's metal and area. The goals of
the grade's configuration follow from this: no cell added, removed or
moved, no net rerouted, and at most 420 cells resized (383 not yet SLVT
and 25 launching flip-flops, with a margin).

What the trial did not cover
----------------------------

- The classes and bounds come from the functional mode at SS. The swaps'
  effect on hold is judged in each swap round at FF and in the grade's
  whole sign-off.
- The hold budget of the ``status_busy`` scan link (+4.4 ps at FF, the
  worst of the layout) is traced in the run "1.125 GHz grade".
