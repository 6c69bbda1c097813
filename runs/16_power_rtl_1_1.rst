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
