Repairs of the lane lead, the admission and the busy flag
=========================================================

Simulation at the ports and a review of the RTL and constraints found five
faults. Three are in the RTL that release 1.2, the grade and the derivative
share, one is in the derivative alone, and one is in the shift-mode
constraints of every part:

1. A last beat offered at a lead of 7 was refused forever while the other
   lane waited. The lead permission counted the offered beat as taken
   whenever the lane's registered ready was 1, and a last beat refused on
   an odd edge was counted too, so ready fell for the even edge that
   admitted it.
2. After a stall of the record port, a record ended 533 cycles after its
   event end (536 in the derivative) with ``rec_ready`` at 1 from that end.
   The admission checked the jet search of the event two before, but not
   the association of the event before, which waits for its record bank
   after a stall.
3. STATUS busy read 0 for one ``axi_clk`` sample when the next event's
   first beat was taken on the second edge after beat 3 of the last record.
4. The derivative synchronized ``rst_n`` twice, once for the core and once
   for the lane port gates, and nothing held the two first stages to the
   same edge.
5. No sign-off mode timed ``scan_en``. The locked shift-mode constraints now
   time it as a tester input with the 2 ns budget.

Repairs
-------

- Lead: a last beat that its permission refuses no longer counts against
  the lead. The derivative's ``port_ready`` leaves it out of the count.
  Release 1.2's lane keeps its ready up for such a beat (``ready_kept``),
  since a lane whose ready is 1 is at most 7 ahead.
- Admission: a last beat also waits until the association of the event
  before has ended or has run 168 cycles (counter ``assoc_age``). Once that
  association starts at cycle *S*, the record of a full event behind it
  ends at most about *S* + 673, and the permission is used at *S* + 170 at
  the earliest, so the latency stays near 503 cycles (508 in the
  derivative). In a stream of full events the association of the event
  before has run at least 185 cycles when the next event ends, so the
  event rate does not change.
- Busy: ``status_busy`` holds while a beat is taken in its last idle cycle.
- Derivative reset: one synchronizer of ``rst_n`` (``u_sync_rst``) clears
  the core and gates ``lane*_ready`` and ``lane*_last_ready``. A split
  second stage, fed by one first stage, was tried first and failed
  sign-off's crossing check, whose synchronizer rule lets a first stage
  feed one flip-flop alone::

      fail synchroniser/rst_n: rst_n to u_sync_rst.meta: stage 1 of 2 (u_sync_rst.meta) must feed one flip-flop of its own clock and nothing else, and feeds u_sync_rst.q, u_sync_rst.q_port

- ``scan_en``: the locked shift-mode constraints were copied in, the
  hand-off view check now requires ``scan_en`` timed with 2000 ps in the
  shift SDC and held at 0 in the functional one, and the crossing entries
  of ECO 2, the grade and the derivative name the shift mode too.

Tests
-----

Each repair has a run that fails before it and passes after it:

============================== ============================================ ==================================== ================================
Repair                         Run                                          Before                               After
============================== ============================================ ==================================== ================================
lead (release 1.2)             ``vertexer_repair_tb +test=lead_last``       last beat still refused at edge 2134 taken on edge 142, ends 136 apart
admission (release 1.2)        ``vertexer_repair_tb +test=stall_latency``   535 cycles                           499 cycles
busy (release 1.2)             ``vertexer_repair_tb +test=busy_gap``        STATUS 0x00010001                    0x00010003
lead (derivative)              ``vertexer_lane_tb +test=lead_last``         refused up to edge 535               taken on edge 142
admission (derivative)         ``vertexer_lane_tb +test=stall_latency``     537 cycles                           505 cycles
busy (derivative)              ``vertexer_lane_tb +test=busy_gap``          STATUS 0x00050001                    0x00050003
reset (derivative)             ``make d1200-reset-structure``               16 of 17 rules fail                  17 pass
============================== ============================================ ==================================== ================================

``make eco2-repair-bench-bad`` runs the repair testbench on release 1.2's
copy and passes only if every run fails with its fault's message, and
``make d1200-reset-structure-bad`` does the same for the reset structure on
the derivative's RTL before its repair and on a port reset one edge late.
The derivative's lane run ``admission`` now expects a short event behind a
full one on edge 2110, where the full event's association has run 168
cycles, in place of the gap's edge 1998.

ECO 2 on release 1.2
--------------------

The repairs of release 1.2 and the grade are a patch of release 1.2's RTL
copy, laid in on release 1.2's routed database by ECO 1's stage scripts
(``make eco2-gds``). The cone stage copies the fan-in of each changed
register from the patched synthesis, so the first patches copied the
released lead and admission logic with the new terms, and the copies were
placed and timed poorly:

=============================================================== ============= ================== =================
Patch                                                           Gates copied  Patched setup      After the rounds
=============================================================== ============= ================== =================
admission in the controller's ``admit``                         97            -76.0 ps           not run
admission flag registered                                       97            -42.4 ps           -22.2 ps
lead permission with and without the beat, chosen in the lane   126           -170.7 ps          not run
refused beat kept in the lane                                   128           -100.3 ps          -34.0 ps
association flag per lane, added to the lane's permission        140           -90.8 ps           not run
released next states kept as nets, new terms after them          102           -15.6 ps           passes sign-off
=============================================================== ============= ================== =================

The second row showed a second cause: the new logic loaded the gate that
forms ``lane0_ready`` from ``lane0_last`` (8.1 fF, 90 ps of slew), and the
repair buffered that net on the port path (-22.2 ps on ``lane0_last`` to
``lane0_ready``). The last form keeps the released next states of
``ready_q`` and ``status_busy`` as nets of their own (a ``keep`` on
``ready_released`` and ``busy_released``), which the cone stage matches to
the routed nets, so it copies only the new terms, and the lane ready's
released cone and port path stay as they were.

The cone stage names its new gates and nets from ``eco_gate_0`` and
``eco_net_0``, which ECO 1 already used in the database, and the first
patch stopped on ``eco_gate_0 is already in the database``.
``eco/eco2/rename_patch.py`` gives the patch's own gates and nets the prefix
``eco_2_`` and keeps every reference to a routed net.

The first whole sign-off of ECO 2 failed only the electrical check::

    fail slew/func/SS: 1 pins over; worst _30584_/Y 0.3202 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: lane0_valid, lane1_valid, scan_en

The cone stage hangs pins on the port net itself where the patched
synthesis reads a port, and ECO 1's threshold clock gate has its test
enable on the ``scan_en`` port too, which no mode timed until now. The
slew of ``_30584_`` (an inverter to two track-buffer inputs that ECO 2 does
not touch) reads 320.2 ps on sign-off's extraction after ECO 2's
incremental routes. A stage of ECO 2's own (``eco/eco2/electrical.tcl``)
moves each pin off an input port to the nearest net of the buffer tree
behind it (four pins), and gives each driver within 2% of the slew limit
on sign-off's extraction the next size in place where its row has room
(``_30584_`` alone in the final build).

The own clock report then found the registers of ``clk`` spread over 92.7
ps at SS. The patch had hung the two admission flags and the age
counter's clock gate on a trunk net found by value (253.4 ps), and had
placed the gate's buffer 21 um from the gate, so the counter's registers
came late (346.2 ps). A second stage of its own (``eco/eco2/clock.tcl``)
moves each new sink on the trunk to the leaf net of its nearest released
sink of the same kind and the buffer beside its gate: 25.2, 25.2 and 25.5
ps at SS, TT and FF.

Area and the grade
------------------

The patch adds 16.4 um2 of cells (10 flip-flops, a clock gate and 102
gates, with their hold and repair buffers). After ECO 1 the floorplan check
leaves 0.4 um2 under its 55%, and ECO 1's downsizing already took what
cells with slack give, so the repair rounds recovered about 1 um2. That
downsizing also cost the grade: the grade's trial on ECO 2's first layout
found 247 failing endpoints at 888 ps against 159 on release 1.2, and 7 of
its 12 worst paths ran through the 52 cells that ECO 2 had downsized. ECO 2
therefore downsizes no cell. The grade's trial on the final layout found
164 failing endpoints, and the classes of release 1.2's trial within 2 ps
each, with ECO 2's lane 0 ready path at -29.8 ps as one more class. One
swap round closed it with 118 swaps (55 to LVT, 61 to SLVT and 2 launching
flip-flops), and a second
found nothing to do::

    flow: swapped1_before setup WNS -32.9 ps, TNS -1808.7 ps, 164 ends at SS without ports, hold WNS 4.5 ps, 0 ends at FF
    flow: swapped1 setup WNS 3.0 ps, TNS 0.0 ps, 0 ends at SS without ports, hold WNS 4.5 ps, 0 ends at FF

The floorplan check reads 55.08% for ECO 2 and the grade, against 55%
(row ``floorplan_utilization_eco2``).

Sign-off of each part
---------------------

The parts were built and signed off in the working tree at the commits of
this work, in one build folder that had made release 1.1 and ECO 1 from
scratch at commit 402c9c7, with ``THREADS=4`` and ``SIGNOFF_FLAGS="--record
-j 8"`` (``-j 6`` for the grade): ``make eco2-signoff``, ``make
grade1125-signoff``, ``make d1200-signoff``, ``make signoff-release`` and
``make eco1-signoff``.
Each stage reran only where its inputs changed, and the final layouts are
those of the last commit's scripts.

================================ ===================== ===================== =====================
Figure                           ECO 2 (941 ps)        Grade (888 ps)        Derivative (833 ps)
================================ ===================== ===================== =====================
Verdict                          SIGNOFF PASS, 29      SIGNOFF PASS, 29           SIGNOFF PASS, 28
Setup at SS, hold at FF          +20.1 ps, +4.5 ps     +1.0 ps, +4.5 ps            +13.1 ps, +9.3 ps
Event interval, latency          298, 486 cycles       298, 486 cycles             300, 491 cycles
Mutants, all and control         27 of 30, 17 of 20    27 of 30, 17 of 20               27 of 30, 14 of 20
Coverage, lines and branches     99.7%, 99.4%          99.7%, 99.4%               99.3%, 98.7%
IR drop, VDD and VSS             1.00%, 0.89%          1.06%, 0.94%                0.99%, 1.06%
Cells added, removed, resized    150, 2, 1             0, 0, 118             own layout
Registers' clock spread          25.2 / 25.2 / 25.5 ps the same tree          20.9 / 15.8 / 16.0 ps
Idle and 30% power at TT         9.4%, 56.1%           9.4%, 56.1%             8.3%, 53.8%
Floorplan check                  55.08%, a miss        55.08%, a miss        53.9%
================================ ===================== ===================== =====================

Every other own check passes in each part: 40 scan chains shift, the
reset simulation, the SLVT share (7.6%, 7.8% and 3.5%), 99.5% to 99.6%
of flip-flops gated, and the repair runs on each part's RTL with their
failing counterparts. The derivative's own checks also pass its planted
durations (9 of 9), its 40 plants and the proof of survivor 92.

Release 1.1, the start of ECO 1, gives SIGNOFF OPEN on its locked
configuration (``make signoff-release``): every check passes but the
crossings in shift mode, which the pending row
``vertexer:crossings:unlisted/shift`` holds::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_sync_axi_rst.meta (clk), rst_n (asynchronous) to u_sync_rst.meta (clk)
    SIGNOFF OPEN vertexer (not signed off): 27 passed; open: crossings

Its setup and hold are +36.8 and +10.4 ps with ``scan_en`` timed in shift
mode, and its own checks pass as before, the 30% power ratio (55.8%)
apart. ECO 1, the start of ECO 2, gives SIGNOFF OPEN on its locked
configuration (``make eco1-signoff``) with the same crossings and the
port buffer of its threshold gate's test enable open, which the rows
``vertexer_eco:crossings:unlisted/shift`` and
``vertexer_eco:electrical:port_buffers`` hold::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    SIGNOFF OPEN vertexer_eco (not signed off): 27 passed; open: crossings, electrical

Its own checks pass as before, the 30% power ratio (55.9%) apart.

What was not run or not checked
-------------------------------

- No ``make signoff`` ran from a clean checkout at this commit. The parts
  were signed off one by one in the working tree, as above. CI
  (``.ci/run`` with an empty home) passed on a clean checkout of commit
  5c576dd in 1,032 s, beside ECO 1's sign-off, and of commit 85ed51c in
  819 s on an idle machine.
- The derivative's hand-off views were not written. The grade's were
  (``make grade1125-handoff``): every check passes, ``clk`` minimum 885.0
  ps at 888 ps, and its LEF and every metal and via layer equal ECO 2's.
  ECO 2's were (``make eco2-handoff``), after the scan description took
  ``scan_en``'s shift value from the functional constraints, and every
  check passed (read-back in both modes at SS and FF, model agreement,
  minimum period 917.8 ps for ``clk`` and 1,634.6 ps for ``axi_clk``, and
  the view check, which now finds ``scan_en`` timed at 2000 ps in the shift
  SDC). ``make handoff-bad-inputs`` on those views failed as it must, on
  the bad abstract, the empty SPEF and a shift SDC that holds ``scan_en``
  at 1.
- The derivative's release bars (``--release``) were not run.
- ECO 2's survivors in control are 91, 100 and 103, where release 1.2 had
  91, 99 and 102. 100 keeps the core reset from setting the jet search's
  row flags, as 99 did, which the memory clear hides, and 103 holds a
  skew-buffer slot's write enable at its pointer term alone, as 102 did.
  No own check or plant was run on them.
