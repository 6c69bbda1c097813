Closure of the 1.2 GHz derivative
=================================

The derivative's locked limits now hold its frozen outline as a goal on
die area, 21,726 to 21,734 um2. This run signed the derivative off on
that outline from a clean checkout and answered the findings of its first
full pass. It ran on a clean clone of commit c24d0c9 with an empty build
folder, at four threads for the layout and the own checks and eight for
the sign-off command:

- ``make d1200-signoff THREADS=4 SIGNOFF_FLAGS="--record -j 8"`` (27
  minutes from synthesis through GDS, the whole sign-off and the own
  checks)
- ``signoff run signoff/vertexer_1200.toml --release -j 8 --out
  build/signoff-release`` (18 minutes)
- ``make d1200-signoff-classes THREADS=4`` (2 minutes)

The RTL is that of the freeze (3b9acef), and the flow is unchanged, so
the layout equals the first full pass's: the final DEF and netlist have
the same sha256 (8a475898 and df35591d).

Sign-off on the locked outline
------------------------------

The whole sign-off passed, the goal on die area included (excerpt)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 1051 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vertexer_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ================= ==================================
Goal                           Limit             Figure
============================== ================= ==================================
``die_area_um2``               21,726 to 21,734  21,730 (173.826 x 125.010 um)
``bench_event_interval_cycles`` at most 340      300
``bench_record_latency_cycles`` at most 520      491
============================== ================= ==================================

The 18 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the
rows there from the first full pass, so the file did not change. The
release bars passed as well, with the record check comparing the run
with those rows::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  bench        16 of 16 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vertexer_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the mutants were 26 of 30 (86.667%, at least 85) and
14 of 20 in control (70%, at least 70), and coverage 99.2% of lines and
98.2% of branches. The
further survivor there is 2, a seed's pT bit in the threshold compare,
which only the threshold cases and testbench catch.

Release bars count the runs of the design's own testbench alone. Before
this run that testbench, the patched main testbench, caught 13 of the 20
control mutants, because survivor 99 was caught only by a lane run, which
is a further testbench (a trial of ``--release`` on the same layout at
commit 1780014 failed on "control: 65 % (at least 70), 13 of 20 caught").
The lane testbench alone, tried as the design's testbench in a run of
``--only bench,coverage,mutants``, gave 14 of 20 in control but only 24
of 30 over all modules and none of the main testbench's figures, and
sign-off allows a design testbench with one block and at
most 12 runs, so the lane runs could not join it. A twelfth run of the
main testbench, ``ended_first`` from ``d1200/tb/ready_run.patch``, now
catches 99 there, which gives 26 of 30 (86.7%) and 14 of 20 (70.0%) at
the release bars, each with no mutant to spare.

Own checks
----------

``make d1200-checks`` on the final netlist, in the same make:

===================================== ==========================================================
Check                                 Result
===================================== ==========================================================
Scan shift through every chain        40 passed, 0 failed (8,923 scan flip-flops)
Reset simulation, four states         11 passed, 0 failed, both new outputs known from edge 2
SLVT share                            2.7% (limit 32%)
Flip-flops behind clock gates         99.6% (limit 92%)
Clock report, within 30 ps            clk 20.4 / 18.6 / 18.0 ps, axi_clk 12.8 / 8.2 / 7.9 ps at SS / TT / FF
Floorplan check on the placement      53.9%, die 173.826 x 125.010 um, pass
Power at TT at 833 ps                 idle 8.2% (limit 15%), 30% occupancy 53.4% (limit 50%): **fail**
Planted gating durations              8 of 8 caught (``d1200-gating-bad``)
Planted faults                        39 of 39 caught (``d1200-mutant-plants``)
Proof of survivor 92                  3 of 3 tasks PASS, planted fault FAIL, induction without the skew invariant fails
===================================== ==========================================================

The power figures equal the first full pass's (4.976 of 9.313 mW at 30%
occupancy), and the row ``power_partial_ratio_1200`` stays in
``signoff/pending`` at 53.4%.

Worst paths by class
--------------------

``make d1200-signoff-classes`` reads the final DEF with sign-off's
extraction of each corner in the open timer, with the derivative's
functional SDC, propagated clocks, 5% OCV and 10% on the memories, and
classes every endpoint by clock pair, unit and kind as the trial's placed
classes did (``d1200/class_report.tcl``). It holds the worst endpoint of
each class to the slack that sign-off's own timing gave it, within 0.5 ps.
Every register, gate and memory class agreed to 0.1 ps. The two new
output ports disagree by a few picoseconds (``lane0_last_ready`` and
``lane1_last_ready``: 253.0 and 193.4 ps here against sign-off's 251.0 and
188.1 ps at SS, 64.4 and 84.2 against 65.4 and 86.7 ps at FF), so the
report gives sign-off's figure for output ports and does not judge them.
Fed a copy of sign-off's facts with the peak scan's worst slack raised by
5 ps, it failed as it must ("1 class worst endpoints differ from
sign-off's slack by more than 0.5 ps").

Setup at SS against 833 ps, the worst class of each unit and those that
the trial named (16,743 endpoints under 833 ps in 98 classes)::

    class                                        ends   WNS ps  worst endpoint <- start point
    clk>clk u_peak_scan register                 1665     29.8  u_peak_scan.after_flag[1] <- u_peak_scan.window_high[1][0]
    clk>clk u_record gate from rec_ready            1     38.9  u_record.u_gate_output.u_icg/ENA <- rec_ready
    clk>clk u_jet_search register                 124     39.8  u_jet_search.saved_seed[0][3] <- u_jet_search.feed_word[5]
    clk>clk u_assoc register                       55     43.5  u_assoc.g_sum[2].g_part[1].upper[4] <- u_assoc.g_sum[2].g_part[1].folding
    clk>clk u_event_ctrl gate                      19     51.0  u_event_ctrl.u_gate_unit.u_icg/ENA <- u_event_ctrl.lead[2]
    clk>clk u_jetmap_l0_a memory-gate               1     69.3  u_jetmap_l0_a clock gate enable <- u_event_ctrl.search_sel
    clk>clk u_lane_in_l0 register                 560     76.5  u_lane_in_l0.g_skid[0].entry_word[48] <- u_lane_in_l0.boundary_fields[31]
    clk>clk u_hist_l0_a memory-gate                 1     79.9  u_hist_l0_a clock gate enable <- u_lane_in_l0.field_stage_pass
    clk>clk port rec_valid                          1     83.8  rec_valid <- u_sync_rst.q
    clk>clk u_lane_in_l1 register                 554     89.5  u_lane_in_l1.derive_above[8] <- u_lane_in_l1.boundary_fields[31]
    clk>clk u_jet_fill_l1 register                586     96.4  u_jet_fill_l1.write_data[61] <- u_jet_fill_l1.merge_weight[3][1]
    clk>clk u_jet_fill_l0 memory                  160     96.6  u_jetmap_l0_a waddr_in[4] <- u_jet_search.feed_word[2]
    clk>clk u_track_store gate                     43     97.4  u_track_store.u_gate_stored.u_icg/ENA <- u_track_store.read_ptr[1][0]
    clk>axi_clk u_axi_regs register from scan_in    5    102.9  u_axi_regs.g_cos[10].entry_low[3]/SI <- scan_in[20]
    axi_clk>clk u_lane_in_l0 register               3    105.7  u_lane_in_l0.g_skid[0].entry_word[39] <- u_axi_regs.g_cut_pt[0].entry[1]
    clk>clk u_assoc register from memory            8    108.6  u_assoc.g_lane[0].field_window[7] <- u_trkbuf_b rd_out[37]
    clk>clk u_hist_fill_l1 register               631    125.9  u_hist_fill_l1.g_port[1].scan_flag <- u_peak_scan.rd_addr[0]
    clk>clk u_hist_fill_l0 register               634    139.3  u_hist_fill_l0.write_data[45] <- u_hist_fill_l0.merge_weight[2][0]
    clk>clk u_event_ctrl register                 332    147.4  u_event_ctrl.ahead_held[1][4] <- u_event_ctrl.lead[1]
    clk>clk u_record register                    2483    161.6  u_record.seed_pass[5] <- u_record.seed_min_copy[2]
    clk>clk u_track_store register               1948    173.7  u_track_store.pair_index[5] <- u_assoc.done
    clk>clk port lane1_last_ready                   1    188.1  lane1_last_ready <- u_sync_port_rst.q (sign-off's figure)
    axi_clk>axi_clk u_axi_regs register            93    367.1  u_axi_regs.s_axi_rdata[4] <- u_axi_regs.read_word[0]

The classes that the trial cut for have these margins at sign-off: the
association's sums into the record's bank words are now inside the
record's class at +161.6 ps, the peak scan's keys at +29.8 ps are the
derivative's worst path, the track store's skew compare into
``space_l1`` is inside its class at +173.7 ps, and the histogram's
read-modify-write loop, the trial's last class under 60 ps, has +125.9
and +139.3 ps. No ``axi_clk`` class comes within 100 ps.

Hold at FF (18,539 endpoints under 100 ps in 85 classes), the worst
classes::

    class                                        ends   WNS ps  worst endpoint <- start point
    clk>clk u_record register                    2482      8.0  u_record.g_bank[0].bank_word[129]/SI <- u_record.g_bank[1].bank_word[129]
    clk>clk u_assoc register                     2483      8.8  u_assoc.g_lane[1].match_weight[4]/SI <- u_assoc.g_lane[0].operand_weight[7]
    clk>clk u_track_store register               1948      9.7  u_track_store.g_lane[0].g_slot[2].slot_fields[12]/SI <- ...g_slot[4].slot_fields[12]
    axi_clk>axi_clk u_axi_regs register          2103     10.2  u_axi_regs.g_cos[44].entry_high[1]/SI <- u_axi_regs.g_cos[39].entry_high[0]
    clk>clk u_peak_scan register                 1662     10.3  u_peak_scan.list_key[0][2]/SI <- u_peak_scan.upper_bin[0]
    axi_clk>axi_clk u_axi_regs gate from s_axi_rready 1  11.8  u_axi_regs.u_gate_read_response.u_icg/ENA <- s_axi_rready
    axi_clk>axi_clk u_axi_regs register from s_axi_araddr 10  13.6  u_axi_regs.read_word[3] <- s_axi_araddr[5]
    clk>clk u_lane_in_l1 register from lane1_data  76     18.6  u_lane_in_l1.boundary_fields[31] <- lane1_data[32]

The worst hold paths are scan links between neighbouring flip-flops of
one unit, timed in functional mode as well, and the worst functional ones
are the AXI inputs into their first registers.

Findings of the first full pass
-------------------------------

================================== ============================================================= ===========================================
Finding                            Answer                                                        Result in this run
================================== ============================================================= ===========================================
Survivor 16, jet fill idle flag    gating rule: ``fill_idle`` 1 exactly when the read, merge     plant 16 fails ``partial``
                                   and write stages are empty
Survivor 24, peak scan busy flag   gating rule: ``peak_busy`` 1 from the scan's start to its     plant 24 fails ``idle``
                                   done
Survivor 92, track store limit     property proof with two real lane inputs (``d1200/formal``)   3 of 3 tasks PASS, bad inputs fail
Survivor 101, track slot 7 gate    gating rule: a slot's clock only for a field written to it    plant 101 fails ``reset_idle``
Threshold register's clock gate    gating rule from the AXI pins: a register reset or a write    plant ``seed-min-open`` fails the seed
                                   of JET_SEED_MIN with strobe 0                                  testbench's ``bytes`` run
Forwarding over three updates      forwarding checks of both fills, lane case and run            8 distance plants fail ``forwarding``
                                   ``forwarding``
Plants in ``make signoff``         ``d1200-gating-bad``, ``d1200-mutant-plants`` and the         8 of 8, 39 of 39, proof and its bad inputs
                                   proof among the own checks
================================== ============================================================= ===========================================

Survivor 92 was first given to the equivalence checker, the track store
and its mutant behind a model of the lanes' issue rules (``make
d1200-mutant-equiv``). It ended with no verdict after 600 s, twice more
with other models, and a plain property proof of a miter timed out. The
proof that passed states the invariant that the checker could not find:
with lane 1 not ended, ``space_l1`` equals ``issued_last[0] | ahead >
-8``, and a skew beyond 8 either way means a lane has issued its last
beat. With it, k-induction at depth 8 proves every register of the two
track stores but ``space_l1``, both track buffers' pins and the other
outputs equal, and ``space_l1`` equal while lane 1 has not issued its
last beat and is not holding. That a holding lane does not read
``space`` is read from ``vtx_lane_in``, not proved, and the event
controller's outputs are left free. The proof fails with the limit stuck
at 0 (counterexample at step 7), and its induction fails without the
skew invariant. Task times were 1, 6 and 31 s.

The forwarding checks keep an image of every word of both copies of each
fill, apply each update with saturation as it enters, and check the
merged word two cycles later and the written word three cycles later,
counting the distance to the last update of the same word. In the run
``forwarding`` (``make d1200-sim``, 41 runs pass) every fill, lane and
copy saw every distance, and each copy reached 0xFFFF::

    forwarding: histogram fill of lane 0 copy a: updates at distance 1 to 4 and beyond 1009 30 28 28 5, saturated 227 16 15 14 0
    forwarding: histogram fill of lane 0 copy b: updates at distance 1 to 4 and beyond 1009 30 28 28 5, saturated 240 17 15 15 0
    forwarding: jet-map fill of lane 1 copy a: updates at distance 1 to 4 and beyond 369 42 42 42 273, saturated 16 15 15 14 0
    forwarding: jet-map fill of lane 1 copy b: updates at distance 1 to 4 and beyond 369 42 42 42 273, saturated 16 16 15 15 0

At each distance a planted fault in each fill fails the run (hit at
distance 1, 2 or 3 forced to 0, and at distance 4 the histogram's write
sent to the other copy and the map's read taken from the next word)::

    plant hist-distance-2 failed vertexer_lane_tb +test=forwarding: ERROR 220000: forwarding: histogram fill of lane 0, copy a word 25 at distance 2: merge took 000000000000cec6 from the stored word, expected 000000000000d084
    plant jet-distance-3 failed vertexer_lane_tb +test=forwarding: ERROR 1495000: forwarding: jet-map fill of lane 0, copy a word 37 at distance 3: merge took ffffffff33adffff from the stored word, expected 00000000ce1f0000

Without the bound checks, as sign-off runs it, the records of the
forwarding run alone miss the histogram plant at distance 2, because the
bin saturates either way.

CI now runs ``make d1200-gating-bad`` and ``make d1200-mutant-plants`` in
the derivative's steps, beside the released ones. The proof runs only in
``make signoff``.

What was not run
----------------

- The hand-off views of the derivative were not written.
- The proof of survivor 92 leaves the event controller's outputs free and
  does not cover the whole block.
- Memory timing and power rest on typical-only models and are estimates.
