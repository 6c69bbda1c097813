First full pass of the 1.2 GHz derivative
=========================================

The first full pass took the derivative's RTL of commit 3b9acef, the last
of the trial, through scan, clock trees, routing, the flow's repair stage,
fill and GDS, then through a whole sign-off in both modes and the
project's own checks. It ran in the working tree of commit 3d050a4 with
the settings of the frozen outline below, committed unchanged after the
run, at eight threads for the layout
(``make d1200-gds``, 11 minutes from synthesis to GDS) and the sign-off
(``signoff run signoff/vertexer_1200.toml --record -j 8``, 21 minutes),
and four for the own checks (``make d1200-checks``).

Outline
-------

The trial's provisional outline was outgrown by its own cut RTL (57.4%
after global placement, run "Trial of the 1.2 GHz derivative"), so the
pass ran on an outline derived from the trial's last netlist at 52% and
1.4:1, as the released outline was derived from its frozen netlist. The
pass called for no RTL change, so that netlist is the frozen one and the
layout of this pass is the frozen outline's:

================================ ===========================================
Cells as scan flip-flops         5,937.1 um2 (34,098 cells, 8,923 flip-flops)
Ten macros                       4,868.9 um2
Core at 52%                      20,780.8 um2, 170.57 x 121.83 um at 1.4:1
Core, whole sites and rows       3,159 sites x 451 rows, 170.586 x 121.770 um (20,772.3 um2, aspect 1.401)
Die, with 1.62 um margins        173.826 x 125.010 um (21,730.0 um2)
Synthesized utilization          52.0% of the core
Placed, with taps                53.9% (floorplan check, limit 55%)
================================ ===========================================

The floorplan check passed on the placed design::

    check: utilization 53.9%, target 52% plus at most 3 points
    check: core 170.59 x 121.77 um, aspect 1.401, target 1.40
    check: 524 ports checked, 0 on a wrong edge
    check: 904 of 2716 M7 tracks (33.3%) kept free for the top, target 33.3%
    check: 40 chains of 223 to 224 flops, 8923 of 8923 scan flops
    check: PASS

.. image:: ../doc/layout_d1200.png
   :width: 640
   :alt: Routed derivative, units in colour

The picture is the routed layout with the units in colour (lanes green,
histogram fills yellow, peak scan cyan, track store magenta, association
red, jet-map fills dark green, jet search purple, event controller,
record and register file blue, clock, hold, port and scan buffers grey).

Layout
------

The flow's own stages, in the router's timer and extraction::

    flow: 37090 cells placed, utilization 53.9% with taps and macros
    flow: setup WNS -7.3 ps, TNS -7.3 ps at the slow corner
    flow: clk at ss: insertion 268.2 to 286.5 ps, mean 279.7 ps
    flow: 39486 cells, 2396 added, 1575 of them for hold
    flow: cts setup WNS 18.4 ps, TNS 0.0 ps at SS, hold WNS 7.9 ps, TNS 0.0 ps at FF
    flow: 14 gcells over the adjusted capacity, 0 over the full capacity
    flow: 40307 cells, 821 added, 839 of them for hold
    flow: 0 routing violations
    flow: route_detail setup WNS 23.8 ps, TNS 0.0 ps at SS, hold WNS 8.5 ps, TNS 0.0 ps at FF
    flow: no path fails at SS or FF, route_detail.odb passes unchanged as eco.odb
    flow: 40307 cells, 6667.0 um2 of cells and taps, 268020 fill cells

Global routing left 21 tracks of overflow on 21 gcell edges after its
last pass, 14 gcells over the reduced capacity and none over the full
one, and detailed routing ended with no violation. The placement's one
failing path (-7.3 ps) was repaired after the clock tree, and the flow's
repair stage found nothing to repair on the routed design.

Sign-off
--------

Every check passed but the control mutants (excerpt, in the order the
checks ended)::

    PASS  electrical   13 of 13 items passed, 169 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 741 s
    PASS  clocks       16 of 16 items passed, 800 s
    PASS  routing      5 of 5 items passed, 994 s
    PASS  coverage     3 of 3 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  rtl          7 of 7 items passed, 1206 s
    FAIL  mutants      1 of 2 items passed, 1247 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL vertexer_1200 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (sign-off's extraction and timer, 5% OCV,
10% on the memories):

============ ============= ========== ==========================================================================
Mode, corner Worst setup   Worst hold Setup path
============ ============= ========== ==========================================================================
func, SS     +29.8 ps      +23.7 ps   ``u_peak_scan.window_high[1][0]`` to ``u_peak_scan.after_flag[1]``
func, TT     +123.4 ps     +18.4 ps   ``rec_ready`` to the record output stage's gate enable
func, FF     +173.1 ps     +8.0 ps    ``rec_ready`` to the record output stage's gate enable
shift, SS    +62.7 ps      +23.7 ps   ``rst_n`` to ``u_sync_rst.meta``
shift, FF    +240.0 ps     +8.0 ps    ``rst_n`` to ``u_sync_port_rst.meta``
============ ============= ========== ==========================================================================

The worst hold (+8.0 ps at FF) is a scan link between two bank words of
the record, a wire to the next scan input. Other figures of the run:
IR drop 0.99% on VDD and 1.06% on VSS (limit 3%, with the limits' macro
power of 3.4 and 5.7 mW), clock slew 51.6 ps at TT (limit 60), port skew
8.7 ps at SS on ``clk`` (limit 41.7), 34,056 cells against 90,000,
coverage 99.3% of lines and 98.7% of branches, and the workload at 300
cycles an event with records within 491 cycles. The figures went to
``runs/signoff.csv``.

Mutants
-------

The control draw left seven survivors. One (99, the lead permission of a
lane that has ended its part of the event first) changed a port: lane 0's
ready dropped for a cycle as the event ended. A new lane run,
``ended_first``, now requires both readies to stay 1 from an event's first
beat until 16 edges after its end, and fails on that mutant. With it in
the configuration, ``make d1200-signoff-bench`` gave 27 of 30 over all
modules (90%) and 14 of 20 in control (70%, the limit). Of the others,
five hold a clock gate open or closed with no port change (13 of the
all-modules draw, and 91, 100, 105 and 109); each fails the derivative's
gating checks in a four-state run (``make d1200-mutant-plants``), which
sign-off's runs cannot see because they observe the pins alone. Four
change nothing that a run can reach (16, 24, 92, 101), each with a
monitored argument in ``d1200/tb/README.rst``.

Own checks
----------

``make d1200-checks`` on the final netlist:

===================================== ==========================================================
Check                                 Result
===================================== ==========================================================
Scan shift through every chain        40 passed, 0 failed (8,923 scan flip-flops)
Reset simulation, four states         11 passed, 0 failed, both new outputs known from edge 2
SLVT share                            2.7% (limit 32%)
Flip-flops behind clock gates         99.6% (limit 92%)
Clock report, within 30 ps            clk 20.5 / 18.5 / 18.0 ps, axi_clk 12.8 / 8.2 / 7.9 ps at SS / TT / FF
Floorplan check on the placement      53.9%, pass
Power at TT at 833 ps                 idle 8.2% (limit 15%), 30% occupancy 53.4% (limit 50%): **fail**
===================================== ==========================================================

Power at TT, macros excluded::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5780       100.0%      5.892      3.396      0.024      9.313   100.0%
    partial               5772        30.0%      3.181      1.771      0.025      4.976    53.4%
    idle                  2999            -      0.498      0.244      0.025      0.767     8.2%

The 30% ratio misses as in release 1.2, for the same cause: the clock
trunk (0.619 mW), the jet search and the jet-map fills (0.774 mW at full
load and 0.771 mW at 30%) and the lanes' per-beat control cost nearly the same at both
loads. It is lower than release 1.2's 55.9% because the association's
added stages run for each associated track, which raises full load more
than 30% occupancy (the association takes 2.610 mW at full load and
1.126 mW at 30%). 50% needs the
30% figure less half the full-load figure to fall by 0.32 mW. The row
``power_partial_ratio_1200`` stands in ``signoff/pending``.

Failures by class
-----------------

================================ ============================================ ==============================
Class                            Figure                                       State
================================ ============================================ ==============================
Sign-off, control mutants        65% against 70% (13 of 20)                   70% with ``ended_first``
Own check, power at 30%          53.4% against 50%                            pending, same cause as release 1.2
================================ ============================================ ==============================

Clean checkout
--------------

``make signoff THREADS=8`` ran on a clean clone of commit 76d03d4 with an
empty build folder (4,794 s). Release 1.1, release 1.2 and the grade gave
SIGNOFF PASS with 28, 29 and 29 checks passed, and each failed only its
own power check at 30% occupancy, as in release 1.3.1. The derivative's
sign-off there found no patched testbench copies, because its target did
not make them, and failed every check that runs the testbench::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/d1200/tb/vertexer_tb.sv

The target now makes them first (commit fe52697). ``make d1200-signoff
THREADS=8`` in the same clone and build folder at that commit built no
layout stage again and took 717 s::

    PASS  mutants      2 of 2 items passed, 531 s
    SIGNOFF PASS vertexer_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    partial / full load: 53.4% (limit 50%): FAIL
    d1200: 1 own check(s) failed

Its mutants were 27 of 30 over all modules and 14 of 20 in control, and
every figure equalled that of the run above. The derivative's final DEF
and netlist of the clean build equal those of the working tree byte for
byte (sha256 8a475898 and df35591d). ``make compare-builds`` against the
build of release 1.3.1, with the derivative's folder left out, found
86 of 86 databases, DEF files and netlists equal, 21 of 27 stamps equal
with the 6 known SPEF time stamps, and each released part's final DEF and
netlist equal to release 1.3.1's.

What was not run
----------------

- The hand-off views of the derivative were not written.
- Memory timing and power rest on typical-only models and are estimates.
