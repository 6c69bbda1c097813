Power changes in the RTL
========================

Five RTL changes after the freeze answer the figures of the run "Power
breakdown". Each was checked on every testbench run (same event interval of
298 cycles and latencies of 484 to 490 cycles) and then measured in three
layout runs. Each run went from synthesis through the whole flow to the
final netlist (``make synth``, ``make final``), took its TT parasitics from
sign-off's extraction of that layout (``signoff run --only parasitics``)
and ran ``make power`` on ``build/final/vertexer.v`` with them. Every figure
below comes from the routed netlist of the run named with it.

Changes and their causes
------------------------

Unit gates (commit 9ee2b14). The breakdown put 1.50 of the 2.29 mW idle in
the ungated trunk. Each pipeline unit now has a gate near the root of its
subtree, open from the valid or start that brings work until its own busy
register says the pipeline is empty. The register file's tables take a gate
that opens only for a write.

Fields of valid tracks only (commit 7ef9cae). The lanes, the track store
and the association ran at 69% to 87% of full load at 30% occupancy,
because a null beat clocked every field register. Their field registers now
load only for a valid track.

Event controller groups (commit ef43ec5). After the first two changes idle
stood at 15.2%, and the controller's 90 ungated flip-flops took 0.12 mW.
Each of its register groups now has a gate on its own load condition.

Jet search zero words (commit 2fb20f9). The jet search took the same
0.74 mW at both loads. Its cell stage and window skip the clock when a zero
word would replace a zero word.

Controller and record unit gates, AXI requests on valid (commit a9e8c14).
With the controller's gates in, idle rose to 15.4%. The trunk had grown to
0.99 mW and 169 buffers, of which 108 drove a single sink: the tree builder
gave each of the 108 gates and flip-flops left on the trunk a delay chain of
its own to meet the later leaves behind the unit gates. The controller and
the record unit now sit behind one unit gate each, and the register file's
address and data registers load only when their valid is high.

Results
-------

.. list-table:: Standard-cell power at TT (mW, macros excluded)
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9

   * - Layout run (RTL)
     - Idle
     - 30%
     - Full
     - Idle / full
     - 30% / full
     - Trunk
     - Gated flops
   * - Whole sign-off (fbcb0b4)
     - 2.292
     - 6.687
     - 8.127
     - 28.2%
     - 82.3%
     - 1.504
     - 97.1%
   * - Unit gates, valid fields (7ef9cae)
     - 1.158
     - 5.017
     - 7.633
     - 15.2%
     - 65.7%
     - 0.853
     - 98.2%
   * - Controller groups, jet zero words (2fb20f9)
     - 1.182
     - 5.054
     - 7.665
     - 15.4%
     - 65.9%
     - 0.988
     - 99.4%
   * - Controller and record unit gates (a9e8c14)
     - 0.877
     - 5.055
     - 7.748
     - 11.3%
     - 65.2%
     - 0.742
     - 99.4%
   * - Trial, packed words and lane field gates
     - 0.848
     - 4.933
     - 7.337
     - 11.6%
     - 67.2%
     - 0.727
     - 99.4%
   * - Trial, paced association
     - 0.810
     - 4.471
     - 7.171
     - 11.3%
     - 62.4%
     - 0.684
     - 99.4%

The last run passes the idle limit of 15% and misses the partial-load limit
of 50%::

    idle / full load: 11.3% (limit 15%): pass
    partial / full load: 65.2% (limit 50%): FAIL

The netlist of the run at 7ef9cae was synthesized before the word
register's halves were renamed in that commit, which changed no logic.

.. list-table:: Timing of the three layout runs
   :header-rows: 1

   * - Layout run (RTL)
     - Cells
     - Flow setup at SS
     - Flow hold at FF
     - Sign-off setup and hold
   * - 7ef9cae
     - 33,888
     - +14.2 ps
     - +4.5 ps
     - not run
   * - 2fb20f9
     - 33,782
     - +10.5 ps
     - +8.2 ps
     - +59.3 ps, +9.3 ps, clocks pass
   * - a9e8c14
     - 34,302
     - +9.8 ps
     - +2.8 ps
     - +35.2 ps, +10.9 ps
   * - Trial, packed words
     - 33,472
     - +3.0 ps
     - +4.8 ps
     - not run
   * - Trial, paced association
     - 33,126
     - +0.3 ps
     - +4.9 ps
     - not run

What was not reached
--------------------

Power at 30% occupancy stays at 65% of full load. In the last run the trunk
(0.74 mW, of which 0.31 mW is the ten buffers of the memories' clock pins)
and the per-event work of the jet search, peak scan and event controller
(1.17 mW together) cost the same at both loads. The lanes, the track store
and the association come to 49%, 60% and 59% of their full-load power,
because their unit gates stay open for every beat and every word of an
event, valid or not, and the gates and branch buffers behind them take
1.59 mW at 30% occupancy against 2.13 mW at full load. The jet search's zero
words lowered both loads alike (0.74 to 0.62 mW). Getting to 50% needs the
work itself to follow the tracks: a track store that keeps only valid
fields with their arrival index, an association that skips words without a
valid half, and a jet search and peak scan that skip runs of empty words.

The trunk also moves by about 0.1 mW between layout runs of similar RTL,
because the tree builder balances each sink left on the trunk with its own
delay chain. The idle margin of the last run (11.3% against 15%) rests on
that tree.

Not checked on these layouts: equivalence, the clock report's skew between
the two trees, static IR drop and the rest of the whole sign-off. The
sign-off testbench, coverage and mutants (``make signoff-bench``) pass on
the RTL of commit 7ef9cae and of commit a9e8c14.

Trial: packed track words
-------------------------

The association and the track store came to 59% and 60% of their full-load
power at 30% occupancy, because every event wrote and read 256 words. A
trial on top of commit a9e8c14 made three RTL changes, measured the same way
as above. The trial was not merged, for the reasons at the end of this
section, so its changes are named here and not by commit:

* Packed words. The track store writes a pair of beats only
  when one half holds a valid track, or when it is the event's last pair.
  The valid tracks keep their order, so the sums and the jet map do not
  change, and about half of the pairs of a full-length event are written at
  30% occupancy.
* Lane field gates. The 16 entry field gates of the skew
  buffers stand behind one gate per lane that opens only for a valid field.
* Paced association. The association takes one cycle per
  pair of the event again, with its unit clock stopped after the last
  written word and a small loop on a gate of its own pacing ``done``.

The layout run of the packed words showed why the pacing is needed. With the shorter
association the partial run took its events faster, so the same 19 records
fell into a window of 5,149 cycles instead of 5,743::

    partial: window 1217.2 to 6062.4 ns, 5149 cycles, 10070 lane beats, 3016 tracks, 19 records
    workload: window 1393.2 to 6758.7 ns, 5702 cycles, 9956 lane beats, 9956 tracks, 19 records

Energy per lane beat at 30% occupancy fell by 13% against the run at
a9e8c14, but the power over the window rose and the ratio went to 67.2%.
Note that this ratio compares the two loads at their own event rates, so a
change that speeds up sparse events raises it. With the pacing in, every
testbench run ends on the same cycle and with the same latencies as before
the packing (event interval 298 cycles, record latency 484 to 490 cycles),
and both loads are again compared at one event rate.

Synthesized netlist, without parasitics (``make power`` on
``build/synth/vertexer.v``):

.. list-table:: Power at TT before layout (mW)
   :header-rows: 1

   * - RTL
     - 30%
     - Full
     - 30% / full
     - ``u_assoc``
     - ``u_track_store``
   * - Before the changes (a9e8c14)
     - 2.530
     - 4.365
     - 58.0%
     - 0.519
     - 0.485
   * - Packed words, lane field gates
     - 2.693
     - 4.388
     - 61.4%
     - 0.512
     - 0.491
   * - Paced association
     - 2.444
     - 4.378
     - 55.8%
     - 0.464
     - 0.459

The routed netlist of the paced trial gives::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.461      2.671      0.039      7.171   100.0%
    partial               5743        30.0%      2.730      1.703      0.039      4.471    62.4%
    idle                  2999            -      0.345      0.429      0.036      0.810    11.3%

    idle / full load: 11.3% (limit 15%): pass
    partial / full load: 62.4% (limit 50%): FAIL

.. list-table:: Standard-cell power of the paced trial's routed run (mW)
   :header-rows: 1

   * - Unit
     - 30%
     - Full
     - 30% / full
   * - ``u_assoc``
     - 0.676
     - 1.381
     - 48.9%
   * - ``u_track_store``
     - 0.731
     - 1.272
     - 57.5%
   * - ``u_lane_in_l0`` and ``u_lane_in_l1``
     - 0.759
     - 1.596
     - 47.6%
   * - ``u_hist_fill_l0`` and ``u_hist_fill_l1``
     - 0.335
     - 0.881
     - 38.0%
   * - Clock trunk
     - 0.684
     - 0.684
     - 100%
   * - ``u_jet_search``
     - 0.570
     - 0.577
     - 98.9%
   * - ``u_peak_scan``
     - 0.306
     - 0.356
     - 85.9%
   * - ``u_event_ctrl``
     - 0.194
     - 0.195
     - 99.3%
   * - Jet fills, record unit, register file, synchronizers and top glue
     - 0.216
     - 0.227
     - 95%

The full-load figure fell from 7.748 to 7.171 mW without a change that acts
at full load, where every word holds a valid half. The trunk moved by
0.06 mW of that, and the rest is the spread between layout runs, so a
ratio from one layout run carries a few points of it.

What limits the ratio now
^^^^^^^^^^^^^^^^^^^^^^^^^

The units that follow the tracks are at or below half of their full-load
power, apart from the track store at 57.5%, whose skew buffer pointers,
fill counters, lane skew and pair index still step on every beat. To meet
50%, power at 30% occupancy must fall by another 0.89 mW. The costs that do
not follow the tracks come to 1.75 mW at both loads: the trunk (0.68 mW),
the jet search (0.57 mW), the peak scan (0.31 mW) and the event controller
(0.19 mW). On their own they are 24% of full load, and half of them
(0.88 mW) is nearly the whole remaining gap. The ratio will not reach 50%
from the track units alone; the jet search and peak scan must skip the
empty parts of their maps, or the trunk must shrink.

Not checked on these layouts: sign-off timing, equivalence, static IR drop
and the rest of the whole sign-off. The clock report fails its own skew
limit on the trial's paced layout, with 41.7 ps at SS from
``u_event_ctrl.search_sat`` to the first flip-flop of the core reset
synchronizer, which is clocked from the ungated trunk. The
flow's worst setup path on that layout is the lane 0 port path from
``lane0_last`` to ``lane0_ready``, at +0.3 ps. The sign-off testbench,
coverage and mutants (``make signoff-bench``) pass on the trial's RTL,
and so does every run of the testbench.

The trial was not merged. It gains 2.8 points, about the spread between
layout runs of one RTL, and misses 50% by 12 points. Its packed words break
the plan's rule that word *i* of a track buffer holds beat *i* of each lane,
which the specification and the design review's finding R1 rest on, and
half of its gain comes from pacing the association so that sparse events
take as long as full ones. The design keeps the RTL of commit a9e8c14, and
the ratio stays open with its figure of 65.2% and the costs listed above as
its cause.

Attempts on the 30% occupancy ratio
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - 30% / full
   * - Field registers of valid tracks only, unit gates (commit 7ef9cae)
     - every null beat clocked the lanes', track store's and association's fields
     - 82.3% to 65.7%
   * - Jet search zero words, controller groups and unit gates (commits 2fb20f9 to a9e8c14)
     - per-event scans and the controller cost the same at both loads
     - 65.9%, then 65.2%
   * - Packed track words and a paced association (trial, not merged)
     - the association and the track store read and wrote 256 words an event
     - 62.4%

