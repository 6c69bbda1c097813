1.125 GHz grade
===============

The grade is release 1.2's routed layout with 105 cells swapped to a
faster threshold-voltage flavour, and nothing else changed. This record
gives the stages as ``make grade1125-gds THREADS=8`` and ``make
grade1125-signoff THREADS=8`` made them in the working tree at commits
8fcb81e to 29ff4f3 (the later commits change how the final stage prints
its area and lists the swapped cells), in the build that had made release
1.2 at commit 99356e1. The run "Release 1.3" repeated them from a clean
checkout at commit d3aa768, whose final stage applies the swap lists to
release 1.2's own database in place of reading the swapped DEF back, and
every figure below came out the same there.

The swaps
---------

One round on sign-off's extraction of release 1.2's layout closed every
register path, and the second round found nothing to do::

    flow: swapped1_before setup WNS -31.8 ps, TNS -1652.0 ps, 159 ends at SS without ports, hold WNS 4.4 ps, 0 ends at FF
    flow: pass L iteration 1 swapped 49 cells, took back 0 for hold
    flow: swapped1_L_2 setup WNS -17.8 ps, TNS -153.1 ps, 31 ends at SS without ports, hold WNS 4.4 ps, 0 ends at FF
    flow: pass SL iteration 1 swapped 46 cells, took back 0 for hold
    flow: swapped1_SL_3 setup WNS -2.3 ps, TNS -2.3 ps, 1 ends at SS without ports, hold WNS 4.4 ps, 0 ends at FF
    flow: flip-flop pass iteration 1 swapped 1 flip-flops, took back 0 for hold
    flow: swapped1 setup WNS 3.0 ps, TNS 0.0 ps, 0 ends at SS without ports, hold WNS 4.4 ps, 0 ends at FF
    flow: 105 cells swapped in this round, 0 taken back for hold

The LVT pass cleared the threshold path and most of the lane and peak-scan
paths. The association and jet-search paths were LVT already and took
SLVT. One peak-scan path (``upper_bin[6]``) still missed by 2.3 ps with
every cell of its path in SLVT, and its two launching flip-flops
(``key_previous[2][0]`` and ``[2][1]``, LVT scan flip-flops) went to
SLVT. Their scan links kept at least 7 ps of hold at FF, the 4 ps that the
swap removes and the margin. No swap had to be taken back for hold.

================================= ========== ========== ======== ========
Class of the failing endpoints    Cells      Swaps      WNS      WNS
                                  swapped    (flavour)  before   after
================================= ========== ========== ======== ========
``axi_clk`` to ``clk``, record    22         R to L     -31.8    +6.5
association                       19         18 L to SL -17.8    +4.2
lane 1 input                      11         R to L     -14.1    +11.0
peak scan                         17         8 L to SL  -10.9    +3.1
jet search                        33         29 L to SL -7.0     +3.5
lane 0 input                      1          R to L     -7.0     +6.4
jet-map 1 gate enable             1          R to L     -6.9     +28.2
histogram 0 gate enable           1          R to L     -2.3     +15.0
================================= ========== ========== ======== ========

(ps, sign-off's setup at SS. A cell is counted in the class whose path
first chose it. The peak scan's 8 SLVT swaps include the two flip-flops.
Classes with fewer SLVT swaps than cells took the rest from R to L.)

In all, 49 cells went from RVT to LVT and 56 from LVT to SLVT, none from
RVT straight to SLVT. The swapped cells are mostly the complex gates of
the comparators, adders and selection trees: 25 AO332x1, 17 FAx1, 13
AO32x1, 10 OA332x1, 10 AO21x1 and 9 AO222x2. Nothing was added, removed,
resized otherwise or moved, and no wire changed::

    PASS  frozen       24 of 24 items passed
    PASS  goals        9 of 9 items passed
    cells_added 0, cells_removed 0, cells_resized 105, cells_moved 0, nets_rerouted 0

============== ========== ========== ==========
Flavour        Release    Grade      Share of
               1.2                   the grade
============== ========== ========== ==========
RVT            27,523     27,474     78.8%
LVT            4,703      4,696      13.5%
SLVT           2,633      2,689      7.7%
============== ========== ========== ==========

(placed standard cells without fill and taps. The own SLVT check counts
the cells of the final netlist: 7.7% against 32%.)

Sign-off
--------

The grade's whole sign-off on ``signoff/vertexer_1125.toml`` passed::

    PASS  slack        36 of 36 items passed
    PASS  frozen       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS vertexer_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============ ============ ============
Mode, corner Worst setup  Worst hold
============ ============ ============
func, SS     +2.9 ps      +27.0 ps
func, TT     +34.0 ps     +13.9 ps
func, FF     +51.1 ps     +4.4 ps
shift, SS    +68.7 ps     +27.0 ps
shift, TT    +180.8 ps    +13.9 ps
shift, FF    +236.8 ps    +4.4 ps
============ ============ ============

The worst setup at SS is the port path from ``lane1_last`` to
``lane1_ready``, +2.9 ps as in the trial, because no cell of it was
swapped: its gates are SLVT already and its port buffers are left alone.
The worst register path is +3.0 ps. Static IR drop is 1.06% on VDD and
0.94% on VSS with the macros at 3.2 and 5.3 mW (release 1.2: 1.00% and
0.89% at 3 and 5 mW). The testbench gave the same figures as release
1.2 at 888 ps (interval 298 cycles, latency 486 in the workload and 490
at most), coverage 99.7% of lines and 99.4% of branches, and mutants 27 of
30 and 17 of 20 with release 1.2's survivors.

Own checks
----------

All pass but the power ratio at 30% occupancy, which stays pending:

- scan shift through 40 chains of 196 and 197 flip-flops, all pass
- reset: 9 of 9 control outputs known after each reset
- SLVT share 7.7% (limit 32%), gated flip-flops 99.5% (limit 92%)
- clock trees, unchanged: 19.4, 19.9 and 22.5 ps across both trees at SS,
  TT and FF (limit 30 ps)
- floorplan check: 55.0%, release 1.1's placed figure with ECO 1's
  -0.69 um2 and the grade's 0.00 um2
- power at TT at 888 ps:

======== ========== ========== =========== =========
Run      Release    Grade      Leakage     Share of
         1.2 at     at 888 ps  of the      full load
         941 ps                grade
======== ========== ========== =========== =========
workload 7.131 mW   7.556 mW   0.039 mW    100%
partial  3.984 mW   4.220 mW   0.040 mW    55.9%
idle     0.653 mW   0.691 mW   0.038 mW    9.1%
======== ========== ========== =========== =========

Power rises with the clock, 5.9% for 6.0% more edges. The 105 swaps add
no visible leakage at TT (0.038 to 0.040 mW in both parts), so the ratios
are release 1.2's: idle 9.1% against 15%, and 55.9% at 30% occupancy
against 50%, which stays in ``signoff/pending`` with release 1.2's cause.

The worst hold of release 1.2
-----------------------------

Release 1.2's worst hold, +4.4 ps at FF in both modes, is the scan link
from ``u_event_ctrl.status_busy`` (its QN) to the SI pin of
``u_track_store.g_lane[1].g_entry[6].entry_marks[1]``, a wire with no
cell. The grade keeps it, since neither flip-flop was swapped. The drop
from release 1.1 was traced with sign-off's own timing set-up on both
layouts. Release 1.1's worst hold (+10.4 ps) was another link
(``u_hist_fill_l1.merge_weight[0][4]`` to ``old_data[2]``), which still
reads +10.6 ps. This link read +26.3 ps in release 1.1 and fell 22 ps:

================================ ============ ============
Hold at FF of the link           Release 1.1  Release 1.2
================================ ============ ============
Load on ``status_busy`` QN       7.85 fF      1.73 fF
Clock to QN                      53.2 ps      37.2 ps
Slew at SI                       52.8 ps      19.2 ps
Library hold time at SI          -0.5 ps      +4.6 ps
Clock paths, net of CRPR                      +0.5 ps better
Slack                            +26.3 ps     +4.4 ps
================================ ============ ============

ECO 1's patch of the AXI read multiplexer removed the inverter
``rebuffer308``, which hung on the same net with a 46 um branch and fed
the old ``s_axi_rdata`` leg. Without that load the flip-flop's output
switches 16 ps sooner, and the sharper edge at SI raises the hold that
the next flip-flop asks by 5 ps. The chain order, the capture flip-flop
and the wire to SI are the same in both layouts.

What was not run
----------------

- The swap stages time the functional mode only. Shift mode was timed by
  sign-off after the round, where it passed as in release 1.2.
- The threshold cases and the seed testbench ran on the patched RTL in
  the grade's sign-off (coverage and mutants), not on the grade's netlist,
  which equivalence ties to that RTL as in release 1.2.
