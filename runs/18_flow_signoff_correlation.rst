Flow and sign-off timing of release 1.1
=======================================

On release 1.1's routed layout (commit 0f1b728) the flow's final report
gives +0.4 ps of setup at SS and +6.7 ps of hold at FF, while sign-off gives
+36.8 ps and +10.4 ps on the same DEF. The two readings do not bind on the
same paths. The flow's worst setup and hold endpoints are the outputs
``lane1_ready`` and ``lane0_ready``, each fed from ``lane?_last`` through
one gate. Sign-off's worst setup endpoint is ``u_assoc.g_sum[3].sum_py[20]``
(from the lane 1 sine sign, through the adder chain), and its worst hold
endpoints are scan inputs of flops next to each other in a chain.

Two causes account for the whole difference:

- The router's timer and sign-off's timer treat an output budget
  differently. Both count the port budgets from a reference register near
  the mean clock arrival, as the constraints ask. The router takes that
  register's arrival late where it launches an input and early where it
  captures an output at setup (the other way round at hold), with no
  reconvergence credit, so a path to an output carries the whole early and
  late spread of the reference register's own clock path. For the register
  that the flow picked, behind two clock gates, that spread is 55 ps at SS
  and 30 ps at FF. Sign-off's timer counts the output's required time from
  the same arrival as the launch side (late for setup, early for hold), so
  the spread does not appear. Paths from inputs to registers and between
  registers are timed alike in both.
- The router's extraction gives 42.0 pF of wire capacitance on the layout
  against 38.4 pF in sign-off's SPEF (9.4% more), and 2% less resistance.
  Register paths read 3 to 6 ps worse at SS with the router's wires, and
  hold on the short scan paths reads 0.2 to 1.2 ps better at FF.

The lane paths therefore gain 55 ps at SS from the timer alone and stop
binding, and the association path that binds in their place gains 5.3 ps
from the parasitics: 31.4 ps in the flow's own reading, 36.8 ps in
sign-off's. At FF the lane paths gain 30 ps, and the scan path that binds
instead loses 0.5 ps to the parasitics (10.9 to 10.4 ps).

The constraints, derates, uncertainty and drivers are not causes. The
flow's SDC and the functional mode set the same clocks, uncertainties,
derates (5% on cells and nets, 10% on the memories) and port budgets, and
both timers remove the same reconvergence pessimism on register paths
(30.7 ps on the association path). The flow's SDC leaves ``scan_en`` free,
which adds checks on the clock gates' and flops' test enables (299 ps and
more of setup slack) and on the shift paths, whose hold at the scan inputs
the functional mode checks as well. Port paths move by up to 3.3 ps with the
choice of reference register: the flow reads its SDC before the wires and
with both corners loaded, and picked
``u_jet_search.g_window[0].word_value[1][0]``, while sign-off picked
``u_record.record[86]``.

Endpoints under each setting
----------------------------

The figures are slack in ps, setup at SS and hold at FF. Columns 1 and 2
ran in a session of the router on the flow's final database, at four
threads, and column 1 gave the flow's +0.4 ps and +6.7 ps again. Columns 3
to 5 ran in sign-off's timer on the final DEF. Each column changes one
thing from a neighbour:

1. the flow's final report: the router's timer, the flow's SDC, the
   router's extraction (``extract_parasitics`` with the kit's rules);
2. the router's timer and the flow's SDC, with sign-off's SS and FF SPEF;
3. sign-off's timer and the flow's SDC, both corners in one session as in
   the flow, with the router's extraction written as SPEF;
4. as 3, with sign-off's SPEF;
5. sign-off's own setting: the functional mode's SDC, one corner a
   session, the SPEF read before and after the SDC, the clock gate
   condition removed from the clock arcs. This column equals sign-off's
   reports.

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 9 9 9

   * - Setup endpoint at SS
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``lane1_ready`` (from ``lane1_last``)
     - 0.4
     - 0.6
     - 55.5
     - 55.8
     - 55.8
   * - ``lane0_ready`` (from ``lane0_last``)
     - 5.0
     - 5.7
     - 60.1
     - 60.9
     - 60.9
   * - ``u_assoc.g_sum[3].sum_py[20]``
     - 31.4
     - 36.7
     - 31.5
     - 36.8
     - 36.8
   * - ``u_assoc.g_lane[0].product_sin_low[15]``
     - 37.6
     - 40.9
     - 38.2
     - 41.4
     - 41.4
   * - ``u_assoc.g_sum[1].sum_py[20]``
     - 37.5
     - 42.9
     - 37.5
     - 42.9
     - 42.9
   * - ``u_peak_scan.upper_valid``
     - 37.5
     - 43.7
     - 37.5
     - 43.7
     - 43.7
   * - ``u_peak_scan.key_current[0][34]``
     - 40.4
     - 44.4
     - 40.5
     - 44.4
     - 44.4
   * - ``u_peak_scan.key_current[3][34]``
     - 44.9
     - 48.8
     - 45.0
     - 48.9
     - 48.9
   * - ``u_sync_rst.meta`` (from ``rst_n``)
     - 68.5
     - 67.7
     - 68.6
     - 67.8
     - 71.0
   * - ``u_record.u_gate_data.u_icg/ENA`` (from ``rec_ready``)
     - 88.4
     - 89.3
     - 88.5
     - 89.3
     - 92.5
   * - ``rec_valid``
     - 117.8
     - 118.1
     - 165.1
     - 165.4
     - 162.2
   * - ``rec_data[101]``
     - 163.6
     - 157.8
     - 210.8
     - 205.2
     - 201.9
   * - ``u_axi_regs.g_window[7].u_gate.u_icg/SE`` (from ``scan_en``)
     - 325.8
     - 330.3
     - 325.9
     - 330.4
     - not timed
   * - Worst setup
     - 0.4
     - 0.6
     - 31.5
     - 36.8
     - 36.8

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 9 9 9

   * - Hold endpoint at FF
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``lane0_ready`` (from ``lane0_last``)
     - 6.7
     - 6.2
     - 36.9
     - 36.6
     - 36.6
   * - ``lane1_ready`` (from ``lane1_last``)
     - 9.9
     - 9.5
     - 40.1
     - 39.9
     - 39.9
   * - ``u_hist_fill_l1.old_data[2]/SI``
     - 10.9
     - 10.5
     - 10.9
     - 10.4
     - 10.4
   * - ``u_jet_search.final_seed[2]/SI``
     - 10.7
     - 10.5
     - 10.7
     - 10.5
     - 10.5
   * - ``u_track_store.g_lane[0].g_slot[0].slot_fields[25]/SI``
     - 11.5
     - 11.1
     - 11.5
     - 11.0
     - 11.0
   * - ``u_lane_in_l1.g_skid[0].entry_word[6]/SI``
     - 12.1
     - 11.2
     - 12.1
     - 11.2
     - 11.2
   * - ``u_record.g_bank[0].bank_word[222]/SI``
     - 12.4
     - 11.2
     - 12.4
     - 11.2
     - 11.2
   * - ``u_axi_regs.write_data[0]`` (from ``s_axi_wdata[0]``)
     - 17.6
     - 17.1
     - 17.6
     - 17.1
     - 18.3
   * - ``rec_data[2]``
     - 23.7
     - 23.1
     - 49.1
     - 48.6
     - 51.1
   * - Worst hold
     - 6.7
     - 6.2
     - 10.7
     - 10.4
     - 10.4

Columns 1 to 2 and 3 to 4 give the parasitics, 1 to 3 and 2 to 4 the
timer, and 4 to 5 the constraints and the session. With the router's
derates set to 1 in column 2, ``lane1_ready`` read +35.7 ps, so the 5%
derates make about 35 ps of its 55 ps spread, and the early and late
slews and loads of the clock path the rest.

The lane 1 path in the flow's report launches at the reference register's
late arrival and is captured at its early one::

          24.0    1.2  329.7 ^ u_jet_search.g_window[0].word_value[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                376.0  705.7 ^ input external delay
                       811.1   data arrival time
          20.8    0.9 1215.5 ^ u_jet_search.g_window[0].word_value[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                -28.0 1187.5   clock uncertainty
                  0.0 1187.5   clock reconvergence pessimism
               -376.0  811.5   output external delay
                                 0.4   slack (MET)

Sign-off counts both sides from one arrival of its reference register::

          32.7    2.1  326.8 ^ u_record.record[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                376.0  702.8 ^ input external delay
                       807.9   data arrival time
          32.7    2.1 1267.8 ^ u_record.record[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                -28.0 1239.8   clock uncertainty
                  0.0 1239.8   clock reconvergence pessimism
               -376.0  863.8   output external delay
                                55.8   slack (MET)

Timing an ECO as sign-off does
------------------------------

An ECO round on this layout must repair against sign-off's parasitics and
be judged by sign-off's timer:

- Time and repair with sign-off's SS and FF SPEF, read for each corner.
  Register paths then agree with sign-off within 0.5 ps in the router too
  (column 2). The router's own extraction reads setup 3 to 6 ps
  pessimistic, which costs area, and hold up to 1.2 ps optimistic, which
  can leave a hold miss that sign-off sees. Where the router's extraction
  must serve, keep a hold margin of at least 2 ps.
- Do not repair an output path on the router's own reading. Outputs read
  44 to 55 ps worse at SS and 28 to 30 ps worse at FF there than in
  sign-off (``lane?_ready``, ``rec_*``), and a repair would size cells for
  a pessimism that sign-off lacks.
- Either SDC serves. The flow's SDC times every endpoint of the functional
  mode alike and adds only the test enable paths, which have 299 ps and
  more. Sign-off reads both of its modes.
- Add no derate. The SDC sets the 5% and the memories' 10%, and the flow's
  own derate step sets the same values.
- After the ECO changes nets, sign-off's SPEF of the released layout no
  longer matches. Extract and time each ECO layout with sign-off itself
  (``signoff run CONFIG --only parasitics,slack`` with the layout's DEF),
  which leaves its SPEF in ``parasitics/`` and its slack in the report.
  On release 1.1 a run of the parasitics alone took 7 minutes at ``-j 4``
  and wrote the same SPEF as the release run but for its date line.

The ECO stages follow this: each repair round reads sign-off's SPEF of the
layout before it, works inside the patch alone so that no released output
path is sized, and the layout that it routes is timed by sign-off again.
Column 5 was reproduced in a study session in order to attribute the
difference, and that session is not kept as a tool of the project.

Not checked
-----------

The study timed only release 1.1's layout. The TT corner, which sign-off
also times, is left out, since it bound neither setup nor hold on this
layout. The memories' figures rest on their typical view and remain
estimates.
