Runs
====

One row for each run that decided something. Setup figures are at SS with
5% OCV and 10% on the memories, hold figures at FF. Flow figures come from
the flow's own reports, sign-off figures from ``signoff run``. Each run has
a record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 10 8 10 9 7 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - First synthesis
     - RTL before d0be49a
     - synthesis
     - -54.5 ps ideal clocks
     -
     -
     -
     -
     - 4,300 um2
   * - First placement
     - RTL before d0be49a
     - detailed placement
     - +51.3 ps
     - 0
     -
     - 0
     -
     - 4,960 um2
   * - First route
     - 89ffe4f
     - GDS, layout and timing sign-off
     - +26.1 ps flow, +36.3 ps sign-off
     - 0
     - +3.7 ps flow, +10.6 ps sign-off
     - 0
     - 0
     - not recorded
   * - Whole sign-off
     - fbcb0b4
     - GDS, whole sign-off
     - +25.5 ps flow, +38.7 ps sign-off
     - 0
     - +6.6 ps flow, +7.7 ps sign-off
     - 0
     - 0
     - 5,577 um2
   * - Power breakdown
     - fbcb0b4 layout
     - TT power of the routed netlist, by unit and clock level
     -
     -
     -
     -
     -
     -
   * - Power RTL, unit gates and valid fields
     - 7ef9cae
     - final netlist, no GDS
     - +14.2 ps flow
     - 0
     - +4.5 ps flow
     - 0
     - not run
     - not recorded
   * - Power RTL, controller and record gates
     - a9e8c14
     - final netlist, timing sign-off
     - +9.8 ps flow, +35.2 ps sign-off
     - 0
     - +2.8 ps flow, +10.9 ps sign-off
     - 0
     - not run
     - not recorded
   * - Clock trees
     - c715428
     - GDS, timing sign-off
     - +28.9 ps flow, +35.4 ps sign-off
     - 0
     - +9.2 ps flow, +9.3 ps sign-off
     - 0
     - not run
     - not recorded
   * - Power grid mesh
     - d7f3565
     - GDS, layout, power and IR sign-off
     - +9.4 ps flow, +36.8 ps sign-off
     - 0
     - +11.8 ps flow, +11.2 ps sign-off
     - 0
     - 0 markers, deck not run
     - 5,718 um2 with taps
   * - Routed ECO, forced miss
     - f8ed4f9 on the fbcb0b4 layout
     - ECO stage, timing and routing sign-off
     - -2.2 ps before, +10.4 ps after (scratch SDC)
     - 
     - -1.4 ps before, +3.1 ps after
     - 0
     - 0 markers
     -
   * - Hand-off views
     - 55ba025 on the fbcb0b4 layout
     - LEF, Liberty, SPEF, SDC, scan description, power report
     -
     -
     -
     -
     -
     -
   * - First closure
     - d7f3565
     - GDS, whole sign-off and own checks
     - +1.0 ps flow, +33.2 ps sign-off
     - 0
     - +8.7 ps flow, +8.1 ps sign-off
     - 0
     - 0
     - 5,713 um2 with taps
   * - Second closure, first SIGNOFF PASS
     - 2ec0018
     - GDS, whole sign-off and own checks
     - +8.2 ps flow, +39.6 ps sign-off
     - 0
     - +2.1 ps flow, +9.2 ps sign-off
     - 0
     - 0
     - 5,687 um2 with taps
   * - Release 1.0
     - 81dc137
     - GDS, whole sign-off, own checks, hand-off views, release bars
     - +6.7 ps flow, +22.1 ps sign-off
     - 0
     - +1.0 ps flow, +8.9 ps sign-off
     - 0
     - 0
     - 5,671 um2 with taps
   * - Power breakdown of release 1.0 and budget
     - 81dc137 layout
     - TT power of the routed netlist, unit gates apart from fine gates
     -
     -
     -
     -
     -
     -
   * - Clock tree power
     - 5f8d78c
     - routed, timing sign-off, TT power of the routed netlist
     - +3.1 ps flow, +20.7 ps sign-off
     - 0
     - +8.7 ps flow, +8.3 ps sign-off
     - 0
     - 0
     - 5,620 um2 with taps
   * - Power changes of release 1.1
     - f7e4c26
     - GDS, whole sign-off and own checks, TT power of the routed netlist
     - +0.4 ps flow, +36.8 ps sign-off
     - 0
     - +6.7 ps flow, +10.4 ps sign-off
     - 0
     - 0
     - 5,723 um2 with taps
   * - Release 1.1
     - 0f1b728
     - GDS, whole sign-off, own checks, hand-off views, release bars
     - +0.4 ps flow, +36.8 ps sign-off
     - 0
     - +6.7 ps flow, +10.4 ps sign-off
     - 0
     - 0
     - 5,723 um2 with taps
   * - Flow and sign-off timing of release 1.1
     - 0f1b728 layout
     - timing of the routed layout in five settings, no new layout
     - +0.4 ps flow, +36.8 ps sign-off
     - 0
     - +6.7 ps flow, +10.4 ps sign-off
     -
     -
     -
   * - ECO 1
     - 99356e1
     - patch on release 1.1's routed database, two repair rounds, GDS, the ECO's whole sign-off, own checks
     - +0.3 ps flow, +21.2 ps sign-off
     - 0
     - +4.5 ps flow, +4.4 ps sign-off
     - 0
     - 0
     - 5,723 um2 with taps
   * - Release 1.2
     - 99356e1
     - release 1.1 rebuilt and signed off, ECO 1 and its sign-off, own checks, hand-off views, release bars
     - +0.3 ps flow, +21.2 ps sign-off
     - 0
     - +4.5 ps flow, +4.4 ps sign-off
     - 0
     - 0
     - 5,723 um2 with taps
   * - Trial of the 1.125 GHz grade
     - 607fa6e
     - release 1.2's layout timed at 888 ps (sign-off's extraction and slack), classes and swap bounds
     - -31.8 ps sign-off at 888 ps, 159 endpoints
     - -1.652 ns
     - +4.4 ps sign-off
     - 0
     -
     - 5,722 um2 with taps
   * - 1.125 GHz grade
     - 8fcb81e
     - one swap round, final views, GDS, the grade's whole sign-off, own checks
     - +2.9 ps sign-off at 888 ps (+3.0 ps on registers)
     - 0
     - +4.4 ps sign-off
     - 0
     - 0
     - 5,722 um2 with taps
   * - Release 1.3
     - d3aa768
     - one make signoff from a clean checkout (release 1.1, release 1.2 and the grade, each signed off with own checks), the grade's hand-off views, release bars
     - +21.2 ps at 941 ps, +2.9 ps at 888 ps (sign-off)
     - 0
     - +4.4 ps sign-off
     - 0
     - 0
     - 5,722 um2 with taps
   * - Hand-off timing and sign-off
     - d3aa768 layouts
     - timing sessions of both timers on the grade's and release 1.1's final layouts
     - +3.2 ps sign-off, -20.2 ps router on the jet path at 888 ps
     -
     -
     -
     -
     - 5,722 um2 with taps
   * - Release 1.3.1
     - 6decf5e
     - one make signoff from a clean checkout (release 1.1, release 1.2 and the grade, each signed off with own checks), hand-off views of all three builds with their checks, layouts compared with release 1.3 built again
     - +21.2 ps at 941 ps, +2.9 ps at 888 ps (sign-off)
     - 0
     - +4.4 ps sign-off
     - 0
     - 0
     - 5,722 um2 with taps
   * - Trial of the 1.2 GHz derivative
     - bd16483 to 3b9acef
     - detailed placement of each RTL cut on the provisional outline, testbenches through the handshake patch
     - -5.4 ps at bd16483, +32.1 ps at 3b9acef (router, placed, ideal clocks, 833 ps)
     - -20.3 ps at bd16483, 0 at 3b9acef
     -
     - 9 tracks on placement's global routes at 3b9acef
     -
     - 6,320 um2 with taps at 3b9acef
   * - First full pass of the 1.2 GHz derivative
     - 3d050a4, RTL of 3b9acef
     - GDS, whole sign-off in both modes (all but the control mutants pass; SIGNOFF PASS in a clean checkout's make signoff once ``ended_first`` was added), own checks
     - +23.8 ps flow, +29.8 ps sign-off at 833 ps
     - 0
     - +8.5 ps flow, +8.0 ps sign-off
     - 21 tracks on 21 gcell edges, none over full capacity
     - 0
     - 6,667 um2 with taps
   * - Closure of the 1.2 GHz derivative
     - c24d0c9, RTL of 3b9acef
     - make d1200-signoff from a clean checkout on the locked outline (SIGNOFF PASS, die-area goal met), the release bars, routed classes on sign-off's extraction, findings of the first full pass answered
     - +29.8 ps sign-off at 833 ps
     - 0
     - +8.0 ps sign-off
     - the first full pass's layout, byte for byte
     - 0
     - 6,667 um2 with taps
   * - Repairs of the lane lead, the admission and the busy flag
     - 402c9c7 to da57ec2, working tree
     - ECO 2 on release 1.2's routed database, the grade made again on it, the derivative laid out again, whole sign-off of each (SIGNOFF PASS) and own checks
     - +20.1 ps ECO 2, +1.0 ps grade at 888 ps, +13.1 ps derivative at 833 ps (sign-off)
     - 0
     - +4.5 ps ECO 2 and grade, +9.3 ps derivative (sign-off)
     - none over full capacity (derivative)
     - 0
     - 5,739 um2 ECO 2 and grade, 6,601 um2 derivative
   * - Area and power of the repairs
     - 65db1b7 to 71ce339
     - ECO 2 made again with a smaller patch and the write-mask ties merged, the grade made again on it, the derivative laid out again, whole sign-off of each (SIGNOFF PASS) and own checks
     - +22.2 ps ECO 2, +1.0 ps grade at 888 ps, +30.6 ps derivative at 833 ps (sign-off)
     - 0
     - +2.5 ps ECO 2, +2.5 ps grade, +9.2 ps derivative (sign-off)
     - none over full capacity (derivative)
     - 0
     - 5,708 um2 ECO 2 and grade, 6,556 um2 derivative

The run "Power grid at the bumps" (commit 0328c21 layout, ``--only
power,ir``) moved the IR feed points to the top's bumps and tried a denser
grid outside the flow. Its figures are in its record.

``signoff.csv`` holds the main figures of the whole sign-off run, which the
sign-off command's record check compares later runs with.
