Trial of the 1.2 GHz derivative
===============================

The trial took release 1.2's RTL to ``clk`` at 833 ps and ``axi_clk`` at
1666 ps with a registered lane interface, cut its long paths, and placed
it on a provisional outline. It ran in one working tree at commits bd16483
to 3b9acef, each placement from a copy of the RTL of one commit, with the
layout stages through detailed placement (``make d1200-place
d1200-classes``) at four or eight threads. Timing is the router's at SS
with scan flip-flops and clock gates in, 5% OCV and 10% on the memories,
the released uncertainties and port budgets, placement wires and ideal
clocks.

First synthesis
---------------

The first synthesis (commit bd16483) is release 1.2's RTL with the lane
interface changed alone: each lane's ``ready`` and ``last_ready`` from
flip-flops through one gate with a reset synchronizer of their own::

    standard        29189
    flop             7858
    clock_gate        355
    vt_SL            1334   4.6%
    worst_slack     -49.6 ps

That is 2.7% under the estimate of 30,000. The synthesis estimate put the
worst paths in the association, the multiplier products and the
per-vertex sums, and the sums into the record's bank words at -30 ps.

The derivative's SDC stands in ``constraints/d1200`` and sources the
shared files one folder up. Synthesis first ran with the released script
as it is, which read none of them and built the netlist for area with no
path timed (``worst_slack`` of 1e30). The derivative's synthesis command
now lets the SDC's parent folder be read (``tools/README.rst``).

Provisional floorplan
---------------------

At 52% of the first netlist (5,207.3 um2 of cells as scan flip-flops and
4,868.9 um2 of macros) and 1.4:1, the core is 3,050 sites by 436 rows,
164.700 x 117.720 um, and the die 167.940 x 120.960 um, 37 sites and 6
rows more than the released core (specification, section "Provisional
floorplan"). Pins, macro columns, keep-outs, grid and the M7 reservation
come from the released scripts, with the two new pins in their lanes'
groups. The released floorplan check holds the layout to the released
outline, so the derivative runs its text with the derivative's settings
and outline (``d1200/check_floorplan.tcl``). On the first netlist's global
placement it passed::

    check: utilization 53.6%, target 52% plus at most 3 points
    check: core 164.70 x 117.72 um, aspect 1.399, target 1.40
    check: 524 ports checked, 0 on a wrong edge
    check: 880 of 2624 M7 tracks (33.5%) kept free for the top, target 33.3%
    check: 40 chains of 196 to 197 flops, 7858 of 7858 scan flops
    check: PASS

The check was seen to fail on a settings file whose core was one site
wider (``the die is not the frozen ...``).

.. image:: ../doc/layout_d1200_placed.png
   :width: 640
   :alt: Placed derivative at commit 3b9acef, units in colour

The picture is the trial's last placement (commit 3b9acef) with the units
in colour: lanes green, histogram fills yellow, peak scan cyan, track
store magenta, association red, jet-map fills dark green, jet search
purple, event controller, record and register file blue, and buffers
grey.

Classes before and after each cut
---------------------------------

Each row is one placement. Failing endpoints are classed by clock pair
and unit (``d1200/classes.tcl``), and the column "near" counts the
endpoints under 25 ps.

======== ================================ ======= ======== ======== ===== ====== =========================================================================
Commit   RTL                              Cells   Placed   WNS (ps) Ends  Near   Failing class, worst endpoint
======== ================================ ======= ======== ======== ===== ====== =========================================================================
bd16483  lane interface                   29,189  54.0%    -5.4     4     10     record: ``u_record.g_bank[0].bank_word[258]`` from ``u_assoc.g_sum[3].sum_px[0]``
c7a0bbe  + fills, event controller        30,869  55.5%    +32.9    0     0
0fa605a  + association, scan, jet search  34,393  57.9%    +35.9    0     0
f92746d  + lane input, record, spacing    33,979  57.7%    -28.5    2     7      track store: ``u_track_store.space_l1`` from ``u_lane_in_l0.taken``
3b9acef  + track store                    34,098  57.7%    +32.1    0     0
======== ================================ ======= ======== ======== ===== ====== =========================================================================

- At bd16483 the only class was the association's sums into the record's
  bank words, a chain of eleven AND gates and the clamp (-5.4 ps, 4
  endpoints), with the peak scan's keys next (+8.1 ps). The classes that
  release 1.2's sign-off at 888 ps pointed to (threshold, association
  sums, lane bins, peak keys, jet search, memory gate enables, clear
  flag, ``rec_ready``) were all cut in the RTL anyway, because the placed
  timing has no clock tree, no routed wires and not sign-off's timer, and
  the layout of the next pass must meet them.
- The lane input's change registered ``taken`` and drove the track
  store's skew adder from it through an x1 scan flip-flop with eight
  loads (151 ps to its output, 149 ps of slew), so the skew compare into
  ``space_l1`` failed by 28.5 ps. The track store now forms the skew one
  up and one down and their compares from its register alone, and the
  lanes' issues only pick among them.
- The cuts cost 4,909 cells over the first netlist (17%), most of them in
  the fills' read stage and second adder and in the association's
  multiplier stages.

What stays
----------

At commit 3b9acef no endpoint fails and none is under 25 ps. With the
margin widened to 60 ps (``FLOW_CLASS_MARGIN=60``) one class is left::

    Setup endpoints under 60 ps at SS
    Endpoints 2, classes 1, WNS 32.1 ps, TNS 0.0 ps
    clk>clk u_hist_fill_l1 register   2   32.1   0.0   u_hist_fill_l1.write_data[41] <- u_hist_fill_l1.write_data[32]

That is the histogram's read-modify-write loop, which must stay within
one cycle, from the write register through the forwarding select and the
saturating add back to itself. Every other class is at +60 ps or more at
placement. Synthesis still reads -33.9 ps, in the association's upper sum
part, because its estimate assumes a clock tree of 151 ps.

Derivative's cycles
-------------------

The cuts add one cycle to the histogram drain, the peak scan and the jet
search, and two to the association (specification, section "Event
sequence of the derivative"). The admission spacing goes to 137 cycles.
``make d1200-bench`` at commit 3b9acef::

    d1200-bench: vertexer_tb +test=workload passed event_interval_cycles 300,record_latency_cycles 491
    d1200-bench: vertexer_tb +test=skew passed unequal_rate_interval_cycles 332,record_latency_cycles 494
    d1200-bench: vertexer_tb +test=corner_cases passed record_latency_cycles 494
    d1200-bench: 38 passed, 0 failed

Testbench patch
---------------

The main, case, seed, reset and scan-shift testbenches run on copies that
``d1200/tb/handshake.patch`` changes (26 lines added, 7 removed). In the
main, case and seed testbenches the same lines change::

    -  wire [1:0] lane_ready = {lane1_ready, lane0_ready};
    +  wire lane0_last_ready;
    +  wire lane1_last_ready;
    +  wire [1:0] lane_ready = {lane1_ready, lane0_ready} & (~lane_last | {lane1_last_ready, lane0_last_ready});
    +    .lane0_last_ready (lane0_last_ready),
    +    .lane1_last_ready (lane1_last_ready),

The testbench's ``lane_ready`` is then what release 1.2's port showed, so
every other check, case and figure stays. The reset testbench goes from 9
to 11 outputs, 6 of them in the core's domain, with the two new ports in
its lists, and the scan-shift testbench leaves them open. Without the
patch, the released testbench fails ``short_after_full`` (latency 738) and
``idle`` on the derivative.

The derivative's gating checks (``d1200/tb/vertexer_gating.sv``) keep
every released rule, with the durations measured from the cut RTL: peak
scan 71 cycles, association done at pairs + 8 with its datapath clock up
to stored words + 9 edges, gap end 135. The peak-scan check was rebuilt on
the byte-sum pipeline. ``make d1200-gating-bad`` plants each of eight
durations one off, and each plant fails a gating check. ``make d1200-sim``
runs the 38 runs in four states with these checks bound, and at commit
3b9acef gave ``d1200-sim: 38 passed, 0 failed``.

New lane cases
--------------

The lane testbench (``d1200/tb/vertexer_lane_tb.sv``) runs eight cases
written from release 1.2's model, each record compared bit for bit. It
was seen to fail with either reset gate of the ready outputs removed
("ready 11 and last_ready 00 in the core reset's first cycle"), while all
30 released runs passed on that RTL, because they check the readies only
from the fourth reset edge. Its measurements at commit 3b9acef: a held
last beat is taken on the first even edge 137 or more edges after the
previous event end; a 256th beat with records held back was refused for
191 cycles with ``ready`` low; a lane whose last beat waits lets the other
run exactly 8 beats ahead; short events behind full ones end 272 to 487
cycles after their event end, and short events in a row end 138 edges
apart.

Netlist checks on the trial's placement (commit 3b9acef)::

    d1200-reset-sim: 11 passed, 0 failed
    reset: lane0_last_ready: known from edge 2, 534 cycles checked, ends at 0: pass
    scan: 40 passed, 0 failed

CI
--

CI runs the derivative's synthesis, global placement, equivalence of its
netlist with the RTL, early sign-off and sign-off's lock, design, bench,
coverage and mutants beside the released steps.

What was not run
----------------

- No clock tree, routing or extraction. The classes rest on placement
  wires and ideal clocks, and the router's timer, which read some arcs up
  to 20 ps slower than sign-off's on the grade.
- Hold, the fast corner and the shift mode were not timed.
- The floorplan check fails on the trial's last placement: 57.4% after
  global placement and 57.7% placed, over the check's 55%, on the
  provisional outline (R41). It was left out of CI until the outline was
  derived again at RTL freeze (run "First full pass of the 1.2 GHz
  derivative"). At 52% of the cut netlist the core would be about 170.6 x
  121.8 um.
- No power, IR or SLVT figure of the derivative.
- The placement's own global routes at commit 3b9acef leave 9 tracks of
  overflow on 9 gcell edges (1 at c7a0bbe and 0fa605a). Congestion was
  not looked at further, since the outline is to be derived again.
- Gated clocks that are new in the derivative have no gating rule: the
  lane's ``u_gate_taken``, the jet search's write-hold gate, the event
  controller's lead and record-count gates and the record's threshold-copy
  gate. The histogram forwarding check covers the old-word path only, as
  released.
