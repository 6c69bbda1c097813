Release 1.3.1
=============

Release 1.3.1 is release 1.3 with new hand-off views of all three builds
and the checks that hold them to sign-off. The views take sign-off's own
extraction of each final DEF, and the router writes the models from it
with its timer set to time each gate input alone (run "Hand-off timing and
sign-off"). The layouts do not change.

What was run
------------

From a clean checkout of commit 6decf5e with a fresh build folder, at
eight threads:

- ``make signoff`` rebuilt release 1.1, release 1.2 and the grade and
  signed each off with its own checks. It took 59 minutes (3,557 s of
  wall time). Every sign-off gave SIGNOFF PASS, and the only own check
  that failed in each part was the power ratio at 30% occupancy, as in
  release 1.3. ``runs/signoff.csv`` did not change. The verdicts::

      SIGNOFF PASS vertexer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS vertexer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS vertexer_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``make handoff`` (release 1.1) and ``make eco1-handoff`` (release 1.2)
  ran side by side at four threads with two check sessions at a time
  (664 and 665 s), and then ``make grade1125-handoff`` (772 s). Each ends
  with its read-back, model agreement, minimum-period and view checks, and
  each reported ``0 of 4 checks failed``.
- ``make handoff-checks-bad`` (179 s), ``make eco1-handoff-bad`` and
  ``make grade1125-handoff-bad`` (192 s each) wrote each part's views as
  release 1.3 wrote them and ran the three checks on them; each reported
  ``3 checks failed on the bad views, 0 did not``. ``make
  handoff-bad-inputs`` ran the view check on a bad abstract and an empty
  SPEF, and it failed on both, as it must.

Release 1.3's layouts were built again from a clean checkout of d3aa768
in a second folder on the same machine, with ``make gds eco1-gds
grade1125-gds`` at eight threads (1,207 s, side by side with the first
part of the release run). The two folders were compared by
``scripts/compare_builds.py``, which commit 50a2951 added after the
release commit with the targets ``make compare-builds`` and ``make
compare-builds-bad``; the script was run from a checkout of that commit.

Layouts
-------

Every database, DEF and netlist that a layout stage writes is equal in
the two builds, and so are the final DEF and netlist of each part::

    compare_builds: 86 of 86 databases, DEF files and netlists are equal
    compare_builds: 21 of 27 input stamps are equal
    compare_builds: final/vertexer.def: equal, sha256 0ac90c6083884b5f
    compare_builds: eco1/final/vertexer.def: equal, sha256 eab6ac7f0b1b4bc0
    compare_builds: grade1125/final/vertexer.def: equal, sha256 300a7651d4c2572e
    compare_builds: grade1125/final/vertexer.gds: sha256 7271d56ae96fb8e0 and 0185ea6fe38fee8a, equal in every record but the times of 204 BGNLIB and BGNSTR records
    compare_builds: PASS the layouts are equal

Two parts of the release's bar were not met as written. Six input stamps
differ: ECO 1's three repair rounds and its final stage, and the grade's
two swap rounds. Each hashes a SPEF from sign-off's extraction of the round
before, and that file's DATE line holds the time of its run. The five
SPEF files are equal but for that line. The GDS files of the three parts
differ in their sha256, because the merge writes its own time into the
library record and each cell's record, and they are equal in every other
record. The stamp rules and the merge script are inputs of layout stages,
which this release may not change, so both items stand in
``signoff/pending`` (``layout_stamps_gds_times``). The checksums are::

    0ac90c6083884b5f...  final/vertexer.def       both builds
    cb0882dba1793c9d...  final/vertexer.v         both builds
    eab6ac7f0b1b4bc0...  eco1/final/vertexer.def  both builds
    efde8fdc1f0f1f90...  eco1/final/vertexer.v    both builds
    300a7651d4c2572e...  grade1125/final/vertexer.def  both builds
    d4c4ae291e1b19f7...  grade1125/final/vertexer.v    both builds

``make compare-builds-bad`` gives the grade ECO 1's DEF and GDS in a copy
of the build, and the comparison failed on it::

    compare_builds: FAIL grade1125/final/vertexer.def differs: sha256 300a7651d4c2572e and eab6ac7f0b1b4bc0
    compare_builds: FAIL grade1125/final/vertexer.gds differs beyond its time fields

Views
-----

Sign-off's SPEF files of the three corners are identical in each part
(36,412 nets in release 1.1, 36,611 in release 1.2 and the grade), since
the kit has one set of extraction rules. The reference register of each
clock in the read-back, and in the hand-off's own session that writes the
SDC, is the one that sign-off takes at that corner.

Read-back
---------

The read-back holds the delivered netlist as ``u_block`` in a wrapper,
reads each corner's SPEF with ``read_spef -path u_block`` and the 458 port
nets again from the top, and times the part's own SDC of each mode. In all
12 sessions every net with a load had its wires, both reference registers
were sign-off's, and every figure agreed with sign-off within 0.25 ps. The
grade at SS in the functional mode::

    Worst register-to-register slack of each clock, ps
    clock    check    sign-off  read-back     diff verdict
    axi_clk  setup       142.4      142.4     0.00 ok
    axi_clk  hold         43.4       43.4     0.00 ok
    clk      setup         3.0        3.0     0.00 ok
    clk      hold         27.0       27.0     0.00 ok

    Ports: 908 port checks, 0 outside 1.0 ps or on one side only, largest difference 0.25 ps
    Nets with a load and no wires: 0

The largest port difference was 0.25 ps at SS and 0.12 ps at FF in every
part and mode.

Model agreement
---------------

The models and the flat wrapper, timed under the functional budgets
counted from the clock pin and with the cell derates on the models'
delay arcs, gave these differences (model minus flat)::

    part          corner  setup            hold
    release 1.1   SS      -0.99 to +0.06   -0.49 to +0.29
    release 1.1   FF      -0.47 to -0.01   -0.26 to +0.30
    release 1.2   SS      -0.86 to +0.05   -0.49 to +0.30
    release 1.2   FF      -0.45 to -0.00   -0.23 to +0.30
    grade         SS      -0.86 to +0.05   -0.49 to +0.30
    grade         FF      -0.45 to -0.00   -0.23 to +0.30

Each part and corner has 453 setup and 453 hold port checks, and every one is within 1 ps. The two reset ports
are not compared. Their 470 ps bound counts no clock latency, while a
model's check arc holds it, so the model reads 161 to 275 ps more slack
(release 1.2 at SS: ``rst_n`` 665.5 against 396.6 ps). The integration
notes give the flat figures, and the row ``handoff_model_reset_ports``
stands in ``signoff/pending``.

Minimum period
--------------

The minimum period is the period less sign-off's worst setup slack
between registers and memories of the clock at SS in the functional mode,
with the setup uncertainty counted::

    part          clock    period   slack    minimum   model
    release 1.1   clk        941.0   +36.8     904.2    904.3
    release 1.1   axi_clk   1882.0  +634.9    1247.1   1247.1
    release 1.2   clk        941.0   +35.2     905.8    905.9
    release 1.2   axi_clk   1882.0  +248.4    1633.6   1633.5
    grade         clk        888.0    +3.0     885.0    885.0
    grade         axi_clk   1776.0  +142.4    1633.6   1633.5

The threshold path from ``axi_clk`` to ``clk``, which the figure leaves
out, has +21.2 ps in release 1.2 and +6.5 ps in the grade.

Before and after
----------------

The bad views are written as release 1.3 wrote its views: the router's
extraction for all three corners, and models from it with the router's
timer at its defaults. The grade's bad models give 916.7 and 1,681.5 ps,
the figures of release 1.3's grade models. Each check failed on the bad
views of each part and passed on the new ones:

============================================ ============== ============== ==============
Figure at SS, functional mode                Release 1.1    Release 1.2    Grade
============================================ ============== ============== ==============
Read-back port checks beyond 1 ps, router's  813 of 908     611 of 908     610 of 908
Read-back port checks beyond 1 ps, new       0 of 908       0 of 908       0 of 908
Read-back ``clk`` setup, router's SPEF       +31.5 ps       +28.4 ps       -6.4 ps
Read-back ``axi_clk`` setup, router's SPEF   +607.0 ps      +201.4 ps      +95.4 ps
Sign-off ``clk`` and ``axi_clk`` setup       +36.8, +634.9  +35.2, +248.4  +3.0, +142.4
Model port checks beyond 1 ps, router's      464 of 906     548 of 906     548 of 906
Model port checks beyond 1 ps, new models    0 of 906       0 of 906       0 of 906
``clk`` minimum, router's model              909.6 ps       915.2 ps       916.7 ps
``axi_clk`` minimum, router's model          1,276.1 ps     1,681.5 ps     1,681.5 ps
``clk`` and ``axi_clk`` minimum, new model   904.3, 1,247.1 905.9, 1,633.5 885.0, 1,633.5
============================================ ============== ============== ==============

On the router's SPEF the read-back also picks other reference registers
than sign-off, because the clock arrivals move with the wires.

Power
-----

The power reports at TT take sign-off's TT SPEF, as the parts' own power
checks do, and give the figures of those checks (mW, macros excluded)::

    part          period   full load   30% occupancy    idle
    release 1.1   941 ps   7.163       3.999 (55.8%)    0.655 (9.1%)
    release 1.2   941 ps   7.131       3.984 (55.9%)    0.653 (9.2%)
    grade         888 ps   7.556       4.220 (55.9%)    0.691 (9.1%)

Each hand-off target notes that the power target fails on its 50% limit at
30% occupancy, the miss that stands in ``signoff/pending``.

What was not run
----------------

- The views were read in a wrapper and not in a real top.
- The release bars were not run again, since no sign-off input changed.
- The reset ports' bound is not checked on the models (see above).
