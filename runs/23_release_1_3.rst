Release 1.3
===========

Release 1.3 is release 1.2, the 1.0625 GHz part, with the 1.125 GHz grade
beside it. It was built and signed off from commit d3aa768 in one run from
a clean checkout with a fresh build folder on this machine, at eight
threads:

- ``make signoff`` rebuilt release 1.1 from the frozen scripts, signed it
  off and ran its own checks, then made ECO 1 on its database and signed
  it off with its own checks (release 1.2), and then made the grade on
  ECO 1's database and signed it off with its own checks. It took 113
  minutes (6,780 s of wall time).
- ``make grade1125-trial`` wrote the trial's report on the same build,
  equal line for line to the one in the run "Trial of the 1.125 GHz
  grade".
- ``make grade1125-handoff`` built the hand-off views of release 1.2 and of
  the grade and compared the grade's LEF and metal with release 1.2's.
- ``signoff run signoff/vertexer_1125.toml --release --out
  build/signoff-1125-release`` ran the release bars on the grade's
  configuration.

An earlier clean run at commit c50bd84 was stopped during ECO 1's repair
rounds, after it had rebuilt and signed off release 1.1 with the same
figures as below. The hand-off views of the grade built in the working
tree then showed every port arc up to 10 ps later than release 1.2's, with
the same wires: the grade's final database had been read back from the
swap rounds' DEF, and the router extracted that database differently. The
final stage now applies the swap lists to release 1.2's own database
(commit 98ed5bf), and the run was started again at the release commit.

Release 1.1 and release 1.2
---------------------------

Both databases came out as in the run "Release 1.2": the same cell
counts, slacks and power at every stage, and the same sign-off records
(their rows in ``runs/signoff.csv`` did not change)::

    flow: 34660 cells, 5856.0 um2 of cells and taps, 233726 fill cells
    SIGNOFF PASS vertexer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cone_check: 156 inputs of 155 patched registers, 156 proved equal
    SIGNOFF PASS vertexer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    partial               5743        30.0%      2.540      1.404      0.039      3.984    55.9%

Their own checks gave release 1.2's results: 40 of 40 chains shift, 9 of
9 outputs known after reset, SLVT 7.6%, gated flip-flops 99.5%, both
trees within 19.4 / 19.9 / 22.5 ps at SS / TT / FF, floorplan check at
55.0%, idle 9.1% (release 1.1) and 9.2% (release 1.2), and 30% occupancy
at 55.8% and 55.9%, the one check that fails in each.

The grade
---------

The trial, the swap rounds and the grade's sign-off gave the figures of
the runs "Trial of the 1.125 GHz grade" and "1.125 GHz grade": the same
159 failing endpoints at -31.8 ps before the swaps, the same 105 swaps
(the swap lists are equal line for line to the working tree's), and the
same sign-off record (the grade's rows in ``runs/signoff.csv`` did not
change)::

    flow: 105 cells swapped in this round, 0 taken back for hold
    grade1125: every cell of the final layout has the master and place of swapped2.def
    PASS  frozen       24 of 24 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS vertexer_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    partial               5743        30.0%      2.693      1.488      0.040      4.220    55.9%

The grade's own checks pass but the power ratio at 30% occupancy: 40 of 40
chains shift, 9 of 9 outputs known, SLVT 7.7%, gated flip-flops 99.5%,
both trees within 19.4 / 19.9 / 22.5 ps, floorplan check at 55.0%, idle
9.1% at 888 ps, and 55.9% at 30% occupancy (pending). ``make signoff``
ends with "3 of release 1.1, ECO 1 and the grade failed", one power check
in each part.

Hand-off
--------

``make grade1125-handoff`` built release 1.2's views, then the grade's at
888 and 1776 ps, and compared the two layouts. Each set of views passed
its own check::

    handoff: largest difference at SS: 0.7 ps
    handoff: vertexer_SS.lib: minimum period clk 916.7 ps, axi_clk 1681.5 ps
    handoff: vertexer_func.sdc: clocks clk 888 ps, axi_clk 1776 ps, scan_en at 0
    handoff: vertexer_power_TT.txt: clk period 888 ps, as in vertexer_func.sdc
    handoff: 0 faults in build/grade1125/handoff
    compare_layouts: LEF: equal in 522 pins and the obstructions on 9 metal and via layers
    compare_layouts: GDS SLVT: differs, as a threshold swap may, 9.8269 um2 of difference, 9653 shapes in the first
    compare_layouts: PASS the LEF and every metal and via layer are equal

The grade's LEF equals release 1.2's in every pin and in the obstructions
of every metal and via layer, and its GDS equals release 1.2's on M1 to
M9 and V1 to V8. Only the threshold implants (the LVT and SLVT layers of
the GDS and the implant obstructions of the LEF) differ. Compared arc by
arc with ``scripts/compare_liberty.py``, the grade's models equal release
1.2's in all 705 port arcs at SS and FF within 0.05 ps. Only the ``clk``
minimum period differs, 916.7 against 915.2 ps at SS. Both figures lie
above the grade's 888 ps, because the router's timer that writes the
models reads some internal arcs slower than sign-off (integration notes).
The hand-off power report, taken with the hand-off's own TT extraction,
gives 0.694, 4.259 and 7.631 mW (idle 9.1%, 30% occupancy 55.8%).

Release bars
------------

The run with the release bars on the grade's configuration, on the same
build and with the figures that the grade's whole sign-off had recorded,
took 21 minutes::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS vertexer_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the extra testbenches do not count, so coverage is that
of the locked testbench alone: 99.6% of lines and 98.9% of branches of the
patched RTL, as in release 1.2. The mutants gave 27 of 30 and 17 of 20,
with release 1.2's survivors (13, 20, 21; 91, 99, 102).

What was not run
----------------

- The release bars of release 1.1 and release 1.2 were not run again;
  their whole sign-offs in ``make signoff`` passed with unchanged records.
- The threshold cases and the seed testbench ran on the patched RTL in the
  sign-offs of release 1.2 and of the grade, not on either netlist.
- The grade's hand-off models were written by the router's timer and not
  compared with sign-off's timing of the grade's internal paths, which
  they read more pessimistically (integration notes).
