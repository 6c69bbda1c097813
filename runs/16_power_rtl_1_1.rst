Power changes of release 1.1 in the RTL
=======================================

The changes of release 1.1 answer the figures of the run "Power breakdown
of release 1.0 and budget". Each was checked on every run of the testbench
and of the case testbench: the event interval stays at 298 cycles, the
unequal-rate interval at 331, the latencies at 484 to 490 cycles, and both
loaded windows of the power script at 5,743 cycles (review R10).

Each change was judged first on the synthesized netlist, before any tree or
wire existed, with ``make synth THREADS=4`` and
``make power NETLIST=build/synth/vertexer.v THREADS=4``. That method leaves
out the clock tree and the wires, so its figures are lower than the routed
ones, and only the rows of the changed unit, before and after on the same
method, are compared. From one synthesis to the next, units that were not
changed moved by up to 0.03 mW, so a smaller step counts as none. The tree
changes and the memory gates need the tree, so they were judged on the
tree-stage estimate (run "Clock tree power"). The whole set was then
confirmed on a routed layout with sign-off's TT extraction (below).

Changes and their figures
-------------------------

All figures are idle / 30% / full load in mW on the synthesized netlist,
from the release RTL to the change named. The block's ratio is 30% over
full load on the same method.

.. list-table:: Track units
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change (commit)
     - Unit
     - Before
     - After
   * - Pairs without a passing track are not stored, the association reads only stored words in its released number of cycles (ad9701d)
     - ``u_assoc``
     - 0.006 / 0.519 / 0.926 (56.1%)
     - 0.007 / 0.454 / 0.924 (49.2%)
   * - Skew buffers keep only valid tracks, in a ring on its own gate (a3b25ed)
     - ``u_track_store``
     - 0.003 / 0.474 / 0.831 (57.0%)
     - 0.003 / 0.403 / 0.860 (46.8%)
   * - Lane and track store unit clocks stop while an ended event waits (cca7821), lane skew steps only when it changes (661ebc1)
     - ``u_track_store``
     - 0.403 / 0.860 (46.8%)
     - 0.374 / 0.831 (45.1%)
   * - The association's end count on a gate of its own (2b6231f)
     - ``u_assoc``
     - 0.453 / 0.922 (49.1%)
     - 0.448 / 0.917 (48.8%)

Together the three track units fell from 51.0% to 44.5% of their full-load
power at 30% occupancy, and full load moved by less than 1% in each. The
lanes did not move (40.7% and 39.9%): their field logic already loaded only
for a valid track, and what is left steps on every beat.

.. list-table:: Scans and controller
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change (commit)
     - Unit
     - Before
     - After
   * - Occupancy flags for groups of four histogram words, zero flags in the scan (1c51c51)
     - ``u_peak_scan``
     - 0.004 / 0.220 / 0.260
     - 0.005 / 0.098 / 0.179
   * - The fill's previous-write register loads only when an update follows (7083203)
     - ``u_hist_fill_l0``
     - 0.002 / 0.134 / 0.354
     - 0.002 / 0.115 / 0.341
   * - Row flags for the jet maps (3c076e0)
     - ``u_jet_search``
     - 0.004 / 0.390 / 0.395
     - 0.006 / 0.408 / 0.412
   * - Final stage only for groups with a candidate (40a2989)
     - ``u_jet_search``
     - 0.408 / 0.412
     - 0.312 / 0.317
   * - Clear address and cell word from the word count (88d5468)
     - ``u_jet_search``
     - 0.312 / 0.317
     - 0.293 / 0.298
   * - Address pins and wrap selects held while the search skips (904f7ab), seed list halves on their own gates (8b22419)
     - ``u_jet_search``
     - 0.239 / 0.243
     - 0.227 / 0.229
   * - Controller groups gated by the cycles in which they change (2be3ee9), gap counter's upper bits gated (c8e4c8d)
     - ``u_event_ctrl``
     - 0.004 / 0.108 / 0.108
     - 0.005 / 0.015 / 0.015
   * - Memory clock gates opened by their own access or the core reset (eb345b8)
     - memories' clock pins
     - on the clock port, not counted
     - +0.004 / +0.094 / +0.117 in the fills and the track store

The memory gates add standard-cell power on this method, because the load
of the memory clock pins moves from the ideal clock port, which the script
does not count, to the gates' outputs. Their saving shows only with the
tree, where the memories' line of buffers stops with the gate. The
memories' own power, which the standard-cell figure leaves out, fell from
51.5 mW at every load to 0.0 / 18.6 / 23.7 mW on the same method (Liberty
of typical-only models, an estimate).

Two jet-search changes were taken out again. Loading the window words only
for a nonzero word and reading them through their zero flags (e9e1a4d) and
the same for the kept row 0 (e7b71c5) saved 0.054 mW at both loads, but the
masks on their outputs cost 31 um2. With them the placed utilization of the
frozen core was 55.2%, over the 55% that the floorplan check allows, and
without them 55.0% (commit b6c4ec0).

On this method the whole block went from 58.0% to about 54% at 30%
occupancy. The scans' savings are nearly equal at both loads, so they move
the ratio by only about a third of their size.

Each group of changes at the tree stage
--------------------------------------

To see each group's share with the tree and estimated wires, the groups
were applied one after the other and each state was taken through
placement and the tree stage (``make cts-estimate THREADS=4
FLOW_THREADS=4``) and measured with ``make power`` on the tree-stage
netlist and its estimated TT wires. Every state carries the tree changes of
the run "Clock tree power", without which the memory gates have no line of
their own. The tree-stage estimate lies within 0.2% of the routed figure
for the whole set.

.. list-table:: Tree-stage power, cumulative (mW, idle / 30% / full)
   :header-rows: 1
   :widths: 40 30 15 15

   * - State
     - Power
     - 30% / full
     - Idle / full
   * - Release 1.0 (routed, for reference)
     - 0.952 / 4.831 / 7.357
     - 65.7%
     - 12.9%
   * - Memory clock gates and the tree changes (run "Clock tree power")
     - 0.502 / 4.444 / 6.988
     - 63.6%
     - 7.2%
   * - Plus the controller groups and the track units (commits 2be3ee9 to 449587d, a65c7f0)
     - 0.606 / 4.051 / 6.961
     - 58.2%
     - 8.7%
   * - Plus the histogram flags (1c51c51, 7083203)
     - 0.573 / 4.049 / 7.193
     - 56.3%
     - 8.0%
   * - Plus the jet-map flags, release 1.1 (3c076e0 to b6c4ec0)
     - 0.654 / 3.992 / 7.149
     - 55.8%
     - 9.1%

The track units gave the largest step, 0.39 mW at 30% occupancy for
0.03 mW at full load. The histogram flags cut the peak scan from 0.289 to
0.146 mW at 30% occupancy, but that layout came out 0.23 mW dearer at full
load in other units, so the 30% figure stayed and the ratio fell by 1.9
points. The jet-map flags took the jet search from 0.603 to 0.435 mW at
both loads. Idle moves by up to 0.1 mW between these layouts, because the
trunk's buffers change with the placement (0.374 to 0.518 mW).

Routed layout of the whole set
------------------------------

The whole set (commit f7e4c26, with the tree changes of the run "Clock tree
power") went from synthesis to GDS at eight threads on the frozen outline
(``make gds THREADS=8``), took its TT wires from sign-off's extraction
(``signoff run signoff/vertexer.toml --only parasitics``) and was measured
with ``make power``::

    run        window (cycles)  tracks/beat   internal  switching    leakage      total  of full
    workload              5743       100.0%      4.569      2.553      0.040      7.163   100.0%
    partial               5743        30.0%      2.547      1.411      0.041      3.999    55.8%
    idle                  2999            -      0.414      0.202      0.039      0.655     9.1%

Both loaded windows are 5,743 cycles, as in release 1.0 (review R10).

.. list-table:: Standard-cell power by unit, routed (mW, idle / 30% / full)
   :header-rows: 1
   :widths: 28 26 26 20

   * - Unit
     - Release 1.0
     - Release 1.1 RTL
     - 30% / full
   * - Lanes (both)
     - 0.057 / 0.806 / 1.674
     - 0.051 / 0.877 / 1.786
     - 48% to 49%
   * - Track store
     - 0.003 / 0.769 / 1.252
     - 0.006 / 0.662 / 1.414
     - 61% to 47%
   * - Association
     - 0.010 / 0.817 / 1.381
     - 0.011 / 0.670 / 1.383
     - 59% to 48%
   * - Histogram fills (both)
     - 0.013 / 0.338 / 0.890
     - 0.007 / 0.391 / 1.060
     - 38% to 37%
   * - Jet-map fills (both)
     - 0.014 / 0.167 / 0.160
     - 0.014 / 0.201 / 0.199
     - 104% to 101%
   * - Peak scan
     - 0.007 / 0.284 / 0.335
     - 0.011 / 0.162 / 0.269
     - 85% to 60%
   * - Jet search
     - 0.008 / 0.563 / 0.569
     - 0.011 / 0.433 / 0.439
     - 99% to 99%
   * - Event controller
     - 0.006 / 0.221 / 0.223
     - 0.005 / 0.033 / 0.036
     - 99% to 90%
   * - Record, register file, resets, top
     - 0.025 / 0.057 / 0.063
     - 0.022 / 0.054 / 0.060
     -
   * - Clock trunk
     - 0.809 / 0.809 / 0.809
     - 0.515 / 0.515 / 0.515
     - 100%
   * - Total
     - 0.952 / 4.831 / 7.357
     - 0.655 / 3.999 / 7.163
     - 65.7% to 55.8%

The memory clock gates now sit inside the units that own the memories, so
the fills and the track store carry their memories' clock lines, which the
trunk held in release 1.0. The trunk fell by 0.29 mW and the event
controller by 0.19 mW at every load, which took idle from 12.9% to 9.1%.

What still costs the same at both loads
---------------------------------------

At 30% occupancy the block spends 1.85 mW more than 30% of its full-load
power, and 50% allows 1.43 mW. The excess lies in these parts (mW, 30%
figure less 30% of the full-load figure):

.. list-table::
   :header-rows: 1

   * - Part
     - Excess
     - Why it does not follow the tracks
   * - Clock trunk
     - 0.36
     - Runs on every edge at every load.
   * - Lanes
     - 0.34
     - The boundary, skid and beat counters step on every beat, null or not, and the unit gates' branches open for every beat (0.22 of the 0.88 mW).
   * - Jet search and jet-map fills
     - 0.44
     - The map holds the primary vertex's tracks, about 47 an event at both loads, so its fills and its search do the same work at both.
   * - Association
     - 0.26
     - It reads a stored pair when either half passed, 117.5 of 256 pairs at 30% occupancy against 250.6 at full load, so it runs at 47% of its full-load work.
   * - Track store
     - 0.24
     - Writes follow the stored pairs as above, and its control subtree steps on every beat.
   * - Peak scan and histogram fills
     - 0.15
     - Flags of four words skip only whole empty groups, and the scan keeps its 70 cycles.

The track units now follow the stored pairs, but a pair is stored when
either of its halves holds a track, so at 30% occupancy 46% of the pairs
are stored. Going further would mean storing tracks rather than pairs, which
breaks the pairing by arrival index that review R1 rests on.

Sign-off of the layout
----------------------

``make signoff SIGNOFF_FLAGS=`` on the same layout, without recording,
passed 28 checks and failed one, ``record``, because the release 1.0
figures in ``runs/signoff.csv`` no longer hold::

    fail cell_area_um2: 5722.8, recorded as 5537.6 (within 111)
    fail power_mw: 62.073, recorded as 93.653 (within 1.87)
    fail synth_cells: 28520, recorded as 27151 (within 543)
    fail wire_length_um: 2.5536e+05, recorded as 2.4157e+05 (within 4.83e+03)

The power figure, which includes the memories' estimates, fell because the
memories' clocks now stop between accesses. The release run records the new
figures. Setup was +36.8 ps at SS and hold +10.4 ps at FF in sign-off
(+0.4 and +6.7 ps in the flow), and the mutants reached 27 of 30 and 17 of
20 with the design's own runs. Every own check passed but the 30% ratio:
40 of 40 chains shift (196 to 197 flip-flops), 9 of 9 reset outputs are
known, SLVT is 7.6%, 99.5% of flip-flops are gated, both trees lie within
30 ps at SS, TT and FF, and the placed utilization is 55.0% of the frozen
core.
