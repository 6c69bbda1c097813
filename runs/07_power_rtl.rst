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
