Area and power of the repairs
=============================

The repairs of the lane lead, the admission and STATUS busy (run "Repairs
of the lane lead, the admission and the busy flag") left two figures worse
than before them: ECO 2 and the grade made on it read 55.08% in the
floorplan check against 55%, and the standard-cell power at 30% occupancy
rose to 56.1% of full load in ECO 2 and the grade (55.9% before) and to
53.8% in the derivative (53.4% before). This run finds the parts, mends
them in ECO 2, lays out ECO 2, the grade and the derivative once more, and
signs each off again.

Cause
-----

The power script's breakdown of ECO 2's first layout against ECO 1's (run
"ECO 1") puts the 0.044 mW that the repairs add at both loads in four
places (mW at 30% occupancy):

=============================================== ==========
Part                                            Added
=============================================== ==========
Association age counter, its clock gate and the
gate's clock buffer (``u_gate_assoc_age``)       0.021
Two registered admission flags on the trunk      0.006
Lane cones that rebuilt ``last_permit`` from its
terms, toggling with the phase every cycle       0.012
Clock trunk, new sinks                           0.003
=============================================== ==========

The counter ran for 168 cycles of every event at both loads, and the
patch copied the permission's terms into each lane, where they toggled
with the phase bit in every cycle, idle included. In area the patch added
114 cells (+13.41 um2) and the repair rounds 3 um2, against the 0.4 um2
that release 1.2 left under the floorplan check.

The derivative's rise has another cause. Against its first full pass
(built again here from commit 402c9c7), the layout of the repairs had a
clock tree of 1,056 buffers on ``clk`` in place of 695, with leaves of 6
to 17 registers in place of 14 to 46, and its registers 46 ps later
(322.9 against 276.8 ps at SS). The trunk rose from 0.619 to 0.657 mW and
the branches behind the unit gates by about 0.03 mW in each unit, at both
loads.

Mend
----

ECO 2 is made again from ECO 1's layout with a smaller patch:

- The association's age is one flag, ``assoc_aged``, set as the
  association paces pair 168 and cleared by the start decision. The
  association paces one pair a cycle, so the flag stands exactly when the
  counter reached 168 for every event of 168 pairs or more. A shorter
  association ends before the flag matters, at most 7 cycles later than
  the counter allowed.
- The condition reaches both lanes in the same cycle as the counts, without
  the two registered copies, so a held last beat is taken at *S* + 170 as
  in the derivative, one cycle earlier than in the first layout.
- The lane keeps the released permission net (``permit_released``) so that
  the cones reuse it instead of rebuilding it from its terms.
- The patch stage moves the write-mask pins of the eight two-port memories,
  which had one tie cell each, onto the tie of each group of eight
  adjacent bits and removes the 448 ties left without loads
  (``eco/eco2/tie_merge.py``). The pins of a mask stand in one column, so
  each tie reaches its seven neighbours on the same edge.

The derivative takes the same flag in place of its counter and is laid out
again from its RTL.

Trials on ECO 2's patched stage
-------------------------------

Five patches were laid out to the patched stage (power at TT on the
patched stage's own extraction, before any repair round):

======================================================= ======= =========== ==============
Patch                                                   Cells   Setup SS    30% / full
======================================================= ======= =========== ==============
Permission with the flag folded in, lanes without it    106     -185.5 ps   not measured
Counter replaced by the flag                            78      -32.4 ps    55.96%
The same, ties merged                                   78      -34.0 ps    not measured
The same, lanes keep the released permission net        61      -17.2 ps    55.92%
Flag in the association on its pace clock               53      -27.5 ps    55.89%
Flags of the lanes in the same cycle (kept)             53      -16.8 ps    55.89%
======================================================= ======= =========== ==============

Folding the flag into ``last_permit`` made the synthesized lane cones
rebuild the lead compare ahead of the new gate, which cost 185 ps on
``lane0_ready``. The flag in the association needed the start as a mask,
and the new loads on ``assoc_start`` slowed the association's sums by 27 ps
where the repair rounds, which work inside the patch alone, could not
reach. The kept patch keeps the released nets of both.

The kept patch adds 53 cells and removes 450 (448 ties and 2 gates of
the old cones). The repair rounds add 5 buffers and resize one cell, and
the slew stage resizes 7 inverters. The slew stage now takes drivers
within 5% of the 320 ps limit, not 2%: with 2%, sign-off read 321 ps on an
inverter to two memory inputs whose route the later stages had changed::

    fail slew/func/SS: 1 pins over; worst _30582_/Y 0.321 ns (at most 0.32)

Results
-------

Commits 65db1b7 to 71ce339, THREADS=4, ``SIGNOFF_FLAGS="--record -j 8"``,
one whole sign-off at a time:

=================================== ===================== ===================== =====================
Figure                              ECO 2                 Grade on ECO 2        Derivative
=================================== ===================== ===================== =====================
Sign-off                            SIGNOFF PASS, 29      SIGNOFF PASS, 29         SIGNOFF PASS, 28
Setup at SS, hold at FF             +22.2 ps, +2.5 ps     +1.0 ps, +2.5 ps          +30.6 ps, +9.2 ps
Cells added, removed, resized       58, 450, 8            0, 0, 111             own layout
Floorplan check                     54.9%, pass (55.08%)  54.9%, pass           54.0%, pass
30% / full at TT                    55.90% (56.1%)        55.89% (56.1%)          53.0% (53.8%)
Check against the figure before     pass, at 55.9%        pass, at 55.9%          pass, at 53.4%
Idle / full at TT                   9.2%                  9.2%           7.8%
Mutants, all and control            26 of 30, 17 of 20    26 of 30, 17 of 20    27 of 30, 14 of 20
Event interval, worst latency       298, 486              298, 486              300, 491
Stall run latency                   501                   501                   505
=================================== ===================== ===================== =====================

Figures in brackets are those of the repairs' first layouts. Power at TT
(mW)::

    ECO 2       workload 7.136   partial 3.989   idle 0.658
    derivative  workload 9.281   partial 4.923   idle 0.728

The checks against the figures before the repairs were seen to fail on the
repairs' first patch: ``make eco2-power-before`` and
``grade1125-power-before`` read 56.1% against 55.9%. Those two runs took
the first patch with the ties already merged (the patch stage had been
rebuilt with the tie step) and the TT parasitics of the first layout's
sign-off, so they are not the first layout's own figure, which was 56.1%
in the run "Repairs of the lane lead, the admission and the busy flag".
The floorplan check read 55.08% on the first layout in that run and 54.9%
here.

Unchecked and open
------------------

- ECO 2's ratio stands at 55.899%, 0.001 points under the figure before
  the repairs, so any added work at both loads will fail the check again.
- The derivative's ratio fell because its clock tree came out with 673
  buffers on ``clk`` (latency 274.8 to 291.3 ps) against 1,056 in the
  repairs' first layout. The tree builder's settings did not change, and
  what made it cluster the first layout's registers in smaller leaves was
  not found.
- ECO 2's draw has a new survivor over all modules, 25 (a reset value of
  the event controller's jet bookkeeping inverted), and 104 in control in
  place of 103. Neither was analysed.
- The hand-off views of ECO 2 and the grade were not written again, and
  the derivative's are not written.
- The 50% target at 30% occupancy is still missed in every part.
