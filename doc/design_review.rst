Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added S1 to S3. The later clock-gating change,
with its unit gates, its loads only for valid tracks and the jet search's
zero-word skip, was reviewed the same way and gave no finding. No requirement
was eased. The last column names the testbench run (``+test=NAME``, or
``+case=NAME`` of the case testbench) or flow step that covers the finding.
From release 1.2 the seed testbench adds runs of its own, named with it.

The power changes of release 1.1 (work that follows the tracks) changed the
plan again and were reviewed the same way, by a reader who had the
requirements, the amended plan, the findings above and the released
documents. That review found R10 to R14.

A power change proposed after release 1.1 (passing tracks stored in place of
beat pairs, the per-beat control of the lanes, track store and association
behind gates of its own, and a shallower trunk) was reviewed the same way
and gave R15 to R18. R16 showed that it cannot meet the 30% limit, so it was
not adopted and was never built. The other three are kept for any later
change of the track store. The jet seed threshold of release 1.2 (ECO 1) was
then reviewed by a reader who also had the released records, sign-off
configuration and testbench, and that review found R19 to R23.

A plan for spare-cell clusters on release 1.2 and a header flag made by
metal alone on them was reviewed by two readers with the released RTL,
testbenches, ECO scripts, records and sign-off configuration. They found
R24 to R28, and R27 decided that the plan was not adopted, so nothing of it
was built. The faster grade of release 1.3 was then reviewed as first
planned at 1.2 GHz (833 ps), by a reader who also had the released
constraints and the kit's Liberty and LEF. R30 showed that the lane ready
path cannot meet 833 ps on the released RTL, so the grade runs at
1.125 GHz (888 ps), and R29 and R31 to R33 shaped how it is made.

One further independent review covered the hand-off views of release
1.3.1. It read the requirements, the plan's section on them as first
written, the released hand-off scripts, constraints, integration notes and
run records, the sign-off command's constraint helper and the installed
timers' help, and the open timer's model writer as published. It ran no
flow, so R35 and part of R36 rest on that reading. It found R34 to R38. The
models of release 1.3.1 are written by the router, not by that writer, and
the checks of the run "Release 1.3.1" cover each finding on the machine.

The 1.2 GHz derivative of release 2.0 was reviewed by a reader who had the
requirements, the whole plan with the derivative's section as first
written, its draft limits beside the released ones, the sign-off command's
help on timing, limits, checks and blocks, the released specification's
sections on the event sequence, admission, backpressure, clocks, resets and
floorplan, the interface's handshake, lane and reset sections, the lane,
record and synchronizer RTL, part of the event controller, the locked
testbench's port and driver code, the reset testbench and parts of the
gating checks. The review found the new handshake equal, edge for edge, to
the released one in full-load streams, a short event behind a full one,
skewed lanes, 256th beats and refused last beats, except in the first cycle
of a core reset. It found R39 to R43.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Words paired by the index of passing tracks couple the lanes. With all 256 tracks passing on lane 0 and every second one on lane 1, lane 0 can run only 8 fields ahead and its last track is taken near cycle 370, over the 340-cycle rate.
     - high
     - Words are filled by arrival index. Every beat is stored, failing and null beats with the valid bit clear, and the 8-field buffers absorb only the finder's skew. From release 1.1 a pair with no passing track in either half is left out, which keeps the order of the others (R12).
     - ``skew``: full rate, unequal pass rates, event interval at most 340
   * - R2
     - A registered ``rec_ready``, ``s_axi_bready`` or ``s_axi_rready`` is seen one edge late, so a beat or response is lost or sent twice.
     - high
     - The three drive their output stage's load enable directly. Budgets 443 ps for ``rec_ready`` (output stage at the east edge) and 976 ps for the AXI ones.
     - ``backpressure`` and ``random``: random ready on all three, every record and response checked. Placed timing of the ``rec_ready`` path.
   * - R3
     - A one-track event right behind a full one waits for the full event's association and jet search, and its record ends 609 cycles after its last track.
     - high
     - A last beat is taken only 136 cycles after the previous event ended and with every copy it needs free. Latency counts from the edge that took it.
     - ``short_after_full``: latency at most 520 for every record. Every run fails on a latency over 520.
   * - R4
     - One track of weight 20 in bin 100 gives window sums of 20 at bins 99 to 101. A strict test finds no peak, a loose one finds three.
     - high
     - The key (window sum, own sum) must be greater than the two lower bins and at least the two higher ones, so one bin of a flat top passes. Seeds use the same one-sided rule.
     - ``corner_cases`` (case ``peaks``) and the model's own test of the one-bin case
   * - R5
     - The two-port macros have no reset. After a core reset in mid-event, old counts stay in the copies and can outrank the true vertex.
     - high
     - After each core reset all eight two-port macros are written to zero in parallel, 128 cycles, before any lane is ready.
     - ``reset_core``: reset in mid-event, then records equal to the model's. Gate-level simulation from random and all-ones starts.
   * - R6
     - Tracks in bins 100 and 101 share word 25. Forwarding one bin leaves the other bin's read, which meets the write of that word, without a valid source.
     - high
     - Whole 64-bit words are forwarded by word address from every write in flight. The macro models return garbage on a read of a word being written.
     - ``corner_cases`` (case ``same_word``)
   * - R7
     - The record holds four vertex slots, so ``NUM_VERTICES`` can only lower the cell count from the planned 4.
     - medium
     - Accepted. ``NUM_VERTICES`` runs 2 to 4. The planned size is corrected in the specification from the first synthesis, never padded or cut.
     - First synthesis count and setting in the run records
   * - R8
     - The SRAM budgets left out the OCV derate (252 ps read data, not 240), and the macros' 55 ps derated hold exceeds a flip-flop's clock-to-q at every macro input.
     - medium
     - Budgets use 252 ps and 58 ps setup. Hold buffers at the 1,404 macro inputs are planned, or the macro clock pins are brought early.
     - Placed timing with the macro derates in the flow constraints
   * - R9
     - No ASAP7 scan flip-flop has an asynchronous reset, so a reset cannot assert asynchronously.
     - low
     - Reset is asserted synchronously, two edges after the pin falls, with the clock running.
     - ``reset_core`` and ``reset_axi``: each reset alone in mid-traffic with an access in the first cycle after it
   * - S1
     - A registered ``lane*_ready`` cannot refuse a last beat. A null event's last beat offered one cycle after a full event's is taken at once, and its record ends at cycle 610.
     - high
     - ``lane*_ready`` is one gate of two registered permissions and ``lane*_last``, which leaves 161 ps pin to pin. The permission is updated from the boundary register that took the last beat.
     - ``short_after_full``. Placed timing of the ``lane*_last`` to ``lane*_ready`` path.
   * - S2
     - Skew between the two clock pins is not bounded. A ``clk`` to ``axi_clk`` path closed at zero hold slack fails by 22 ps if ``axi_clk`` arrives 30 ps late, and no Liberty view of the block shows it.
     - medium
     - A limit of 15 ps between the clock pins is given to chip integration and added to the setup and hold uncertainty of every path between the two clocks.
     - Flow and sign-off constraints (inter-clock uncertainty), integration notes
   * - S3
     - Clamping missing px and py at every addition depends on track order. Forty 127 GeV tracks at phi 0 then forty at phi π give -15,745 instead of 0.
     - medium
     - px and py are summed in 21-bit signed accumulators and clamped only when the record is formed. The model does the same.
     - ``corner_cases`` (case ``saturation``, balanced event) and the model's own test
   * - R10
     - A unit on the loop that opens the next event, ending sooner for a sparse event, raises power at 30% occupancy. A peak scan that skips 20 of 64 words shortens each interval by 10 cycles and adds more power than it saves.
     - high
     - The peak scan and the association keep their released durations in cycles and skip only reads, writes and clocks. The association runs one cycle per pair of the event and reads only the stored pairs.
     - Power report windows of ``partial`` and ``workload`` equal, in the record of each layout run. Bench event interval and latencies as released.
   * - R11
     - The idle limit bounds how far full load may fall, so savings that are equal at both loads cannot close the gap alone.
     - high
     - A budget by unit for all three loads, with full load above idle divided by 0.15 and the trunk savings first.
     - Specification, section "Power budget", and the release run's three figures
   * - R12
     - An event with no passing track stores no pair, so its association never ends and the lanes stop.
     - high
     - The pair of the event's later last beat is always stored.
     - ``+case=empty_events``: forty empty events in a row, lanes of null beats, events whose tracks all fail the cuts, with latency at most 520
   * - R13
     - A memory clock gate enabled a cycle ahead loses the first clear write after a core reset, so an old jet-map word stays and a false seed appears.
     - high
     - Each memory's gate takes the access of the same cycle and is open through the reset and the clear. The occupancy flags come out of reset set, so the first scan reads and clears every word.
     - ``+case=reset_flags``: core resets after heavy tracks at phi 0 and in bins 0 to 3, at three points and once again inside the memory clear. Gate-level simulation from random and all-ones starts.
   * - R14
     - Skipping map rows without the phi wrap compares row 31 against a stale row 0, and refuses a seed that the model gives. The peak scan has the same hazard at bins 0 and 255.
     - medium
     - Rows 0 and 31 are neighbours. A skipped word loads zero into every register it passes, and a word read twice clears its flag only at its last read.
     - ``+case=wrap_edges``: seeds in rows 31 and 0 in turn, equal seeds across the wrap, peaks at bins 0 and 255 after events with others
   * - R15
     - The wait of 8 beats for a partner comes on top of the lead of 8 beats. With lane 0 passing every beat and lane 1 none and 8 beats late, 14 fields queue in a ring of 8.
     - high
     - Not adopted. A later change would count only unpaired tracks, write a lane's oldest field alone when its ring is full and the other is empty, and prove the bound of 256 words for that rule.
     - None, the change was not built
   * - R16
     - The planned levers close about a third of the gap. 50% needs the 30% figure less half the full-load figure to fall by 0.42 mW. Storing tracks in place of pairs and splitting the lane branch give about 0.14 mW, which reaches about 54%.
     - high
     - Not adopted. The 30% limit stays pending, with its cause stated from the project's own figures.
     - The pending row ``power_partial_ratio``, and the run record "ECO 1" of release 1.2
   * - R17
     - Unpaired fields written one a cycle after the later last beat make a flush that depends on the data, up to 7 cycles at full load and 0 to 2 at 30%, so the two power windows differ and R10 breaks.
     - medium
     - Not adopted. A later change would raise the store's done a fixed 8 cycles after the later last beat at every load.
     - None, the change was not built
   * - R18
     - The ring occupancy and word counts of the change are internal, so the locked testbench, which sees only the ports, cannot assert their bounds.
     - low
     - Not adopted. Such bounds would go in simulation-only assertions in the unit, with the argument in the specification.
     - None, the change was not built
   * - R19
     - The locked testbench reads 0x01C expecting SLVERR and then writes a random word there, which it does not restore. A threshold at 0x01C would answer OKAY, keep a value near 0x9C3A and remove every seed of the ``config`` run.
     - high
     - ``JET_SEED_MIN`` sits at 0x024, a free word that the testbench does not probe, and ``ID`` keeps its value. The released testbench runs unchanged on the patched design, and the threshold cases run on the case testbench.
     - Every locked testbench run on the patched RTL and the ECO netlist. ``+case=seed_min_zero``, ``seed_min_equal``, ``seed_min_between`` and ``seed_min_above``. ``+test=changed`` and ``+test=mid_event`` of the seed testbench
   * - R20
     - The floorplan check allows 55.0% and release 1.1 reads 55.0% with 0.37 um2 left. The routed database also holds the tree and the hold buffers and reads 56.8% before any new cell.
     - high
     - The ECO's figure is the released placed figure plus the patch's net placed area. The patch has an area budget and the fewest comparators, and the same ECO recovers area by downsizing cells with slack. A miss stays pending with its figure.
     - Floorplan check on the ECO with its basis stated, in the run record "ECO 1"
   * - R21
     - 8 chains of 197 and 32 of 196 hold 7,848 flip-flops. New ``axi_clk`` flip-flops added only to the few ``axi_clk`` chains put three more in one chain than in another.
     - medium
     - The new flip-flops go into the ``axi_clk`` chains and the mixed chain, whose clock boundary moves, so that the 40 chains stay within one flip-flop of each other.
     - Scan shift simulation of the ECO netlist, 40 chains within one flip-flop
   * - R22
     - The register file's flip-flops take the write data with no hold mux behind a gate for each byte. On the shared table clock the new flip-flops load on every write (``CUT_PT`` = 0x0400 sets the threshold to 256 GeV), and on a neighbour's gate a write to the new word does nothing.
     - medium
     - The new byte gate and its enable decode come with the flip-flops, and the gate hangs on the table clock beside the other byte gates.
     - Equivalence of the ECO netlist with the patched synthesis and the patched RTL. ``+test=bytes`` of the seed testbench, which writes and reads back every byte of 0x020, 0x024 and 0x028
   * - R23
     - A sign-off configuration under another name than the locked limits' might fail the lock check.
     - low
     - Not a fault. The lock check passes on such a configuration, so the ECO's configuration has a name of its own.
     - The lock check of the ECO's configuration
   * - R24
     - A header flag at record bit 22 breaks the locked testbenches, which take bits 31:22 of a record's first word at zero to mark a real record and pad missing ones with 0x3FF there. Every record with the flag set would read as padding.
     - high
     - Had it been built: cases at a nonzero threshold on a testbench of its own that counts records another way, and the interface amended.
     - None, the plan was not built
   * - R25
     - An OR of the slots' threshold conditions sets the flag on empty slots, because an empty slot (pT 0) fails every threshold of 1 or more. An empty event would read the flag set with nothing removed.
     - high
     - Had it been built: a slot counts only when its low byte is nonzero and below the threshold, about 35 to 70 gates.
     - None, the plan was not built
   * - R26
     - The flag's path extends ECO 1's worst path (+21.2 ps at SS) by three levels of small unsized spare gates, about 75 to 120 ps, and a metal change can neither resize nor add cells.
     - high
     - Had it been built: register a cut bit per slot in spare flip-flops and OR them in the next cycle.
     - None, the plan was not built
   * - R27
     - The spare set cannot be paid for. A cluster of two flip-flops, a clock gate, six small gates, a buffer and two tie cells is about 1.63 um2, so 11 to 14 clusters need 18 to 23 um2, where release 1.2 leaves 1.06 um2 under the floorplan check and ECO 1 spent the area that downsizing recovers.
     - high
     - Not adopted. Spares wait for a later outline with room for them.
     - None, the plan was not built
   * - R28
     - Hooking a spare flip-flop to the clock and the scan chains by metal alone repeats ECO 1's first clock failure (a gate on a leaf 25 um away, clock slew 61.3 ps against 60), and its new scan links are wire-only links like the one that holds the worst hold.
     - medium
     - Had it been built: clock buffers in the clusters near a record leaf, and a dry run that times clock slew, arrival and hold of the new links, with the clock tree kept in the frozen table.
     - None, the plan was not built
   * - R29
     - The grade's plan took release 1.1's slacks, but release 1.2's worst path is ECO 1's threshold path from ``axi_clk`` to ``clk`` (+21.2 ps at 941 ps, about -32 ps at 888 ps), and the hand-off models put the ``axi_clk`` minimum period at 1,682 ps.
     - high
     - The grade's targets come from release 1.2's sign-off. The trial classes endpoints by clock pair and traces the path behind the minimum period, which is the AXI read path, not the threshold path.
     - Run "Trial of the 1.125 GHz grade" and the grade's sign-off slack in the run "1.125 GHz grade"
   * - R30
     - ``lane?_last`` reaches ``lane?_ready`` through one gate inside the cycle, 105.1 ps in sign-off. At 833 ps the lane budgets leave 53 ps, which no swap reaches.
     - high
     - The grade runs at 888 ps, where the budgets leave 108 ps. A faster part needs a registered lane ready, an interface change, as a derivative of its own.
     - Sign-off slack of ``lane0_ready`` and ``lane1_ready`` on the grade, in the run "1.125 GHz grade"
   * - R31
     - A flip-flop swapped to LVT or SLVT loses 6 or 10 ps of clock-to-output at FF, which comes off the hold of its own scan link, a wire to the next scan input. The worst hold (+4.4 ps) is on such a link.
     - medium
     - A flip-flop is swapped only where its scan link keeps that time and the hold margin at FF; otherwise its logic is swapped.
     - The grade's swap rounds, which time every scan link at FF, and the grade's sign-off hold
   * - R32
     - An earlier clock at a launching register gives at most a few picoseconds, since the registers must stay within 30 ps, and the frozen table did not keep the clock tree.
     - medium
     - No clock cell is swapped, and the grade's frozen table keeps the clock tree.
     - The grade's frozen check and clock report
   * - R33
     - The locked design description gives ``clk`` 0.941 ns, which sign-off passes to every testbench run and the power check compares with the constraints, and the locked settings name the 941 ps constraints. Included files cannot override each other.
     - medium
     - The grade has a design description and a settings file of its own with its constraints, and the project's power script runs at the grade's period.
     - The grade's design, bench, power and IR checks in its sign-off, and its own power report
   * - R34
     - A timing model timed alone cannot give sign-off's port slacks, because the port budgets count from a register inside the block (``u_record.record[86]`` in release 1.1, 326.8 ps after the pin at SS), which a model does not have. A correct model then reads inputs about 327 ps better and outputs 327 ps worse, and the reset ports' bound ignores clock latency, which a model cannot.
     - high
     - Two checks: the netlist read back flat under the part's own constraints against sign-off's slacks, and the model against that flat read under budgets counted from the clock pin. The integration notes give each part's reference register with its early and late arrival at each corner.
     - Flat read-back and model agreement reports of both parts in the run "Release 1.3.1"
   * - R35
     - The sign-off timer's own model writer sets derates and port delays aside, so a check arc folds late data, early clock and setup into one number that no derate at the top can restore, and a data input's driving cell in the writing session is counted twice.
     - high
     - The router writes the models once a setting of its timer brings its reading to sign-off's, with the convention stated: check arcs with the block's derates, delay arcs nominal and derated at the top, no driving cell in the writing session. A model is accepted only where the read-back and model agreement pass.
     - Model agreement report at SS and FF in the run "Release 1.3.1"
   * - R36
     - A minimum period at or below the clock is a weak test, and release 1.3's figures do not tie to sign-off under either convention: ``clk`` 916.7 ps against 885.0 (uncertainty counted) or 857.0, ``axi_clk`` 1,681.5 against 1,633.6 or 1,577.6. The AXI read path reads +95.4 ps in the view and +142.4 ps in sign-off, more than one arc explains.
     - high
     - The minimum period is the period less sign-off's worst setup slack inside the clock at SS in the functional mode, uncertainty counted, and must equal the model's within 1 ps. The AXI read path was traced (the router's extraction, 47 ps over 14 stages), and the notes give the ``axi_clk`` to ``clk`` threshold path's slack, which the figure leaves out.
     - Minimum-period check, seen to fail on release 1.3's grade model, and the run "Hand-off timing and sign-off"
   * - R37
     - A timer setting in a shared script rebuilds and changes the layouts: the hand-off's timer came from the back end's script, which the tree, route, repair and final stages, ECO 1 and the grade read, and the tool hooks are stage inputs too. Equal records would not show a changed layout.
     - medium
     - The setting stands in a hook that only the hand-off sessions read. Every layout stage's input stamp must equal release 1.3's, and each part's final DEF, GDS and netlist must have the checksums of a release 1.3 build on the same machine.
     - Stamps and checksums in the run "Release 1.3.1"
   * - R38
     - Nothing reads the hand-off SPEF in a top. Instance names mix dots, brackets and ``$``, a known cause of annotation misses, and a net missed is timed with no wire, which is optimistic.
     - medium
     - A wrapper holds the delivered netlist as one instance and reads each corner's SPEF with ``read_spef -path``, and the read-back fails on any unannotated net.
     - Flat read-back report of both parts in the run "Release 1.3.1"
   * - R39
     - Readies taken straight from flip-flops take a beat in the first cycle of a core reset. With valid and last held at 1 on both lanes as ``rst_n`` falls, the registers clear on edge 3, but the ready and permission flip-flops are still 1 between edges 2 and 3, so the finder transfers on edge 3 and the beat is lost. The released testbench checks ready only from the fourth cycle of a reset.
     - high
     - Each of ``lane*_ready`` and ``lane*_last_ready`` is a flip-flop through one gate with the synchronized core reset, the output of the one synchronizer of ``rst_n`` (``u_sync_rst``) that also clears the registers behind the ports, so the ports close on the same edge as those registers.
     - Lane testbench ``+test=reset_hold``, which fails on either output at 1 in the reset's first cycle and was seen to fail with either gate removed; the reset simulation of the derivative with both new outputs
   * - R40
     - The released gating checks fix the durations and names that the derivative changes (peak scan 70 cycles, the association's done at ``pair_count + 6``, the gap rule at 134), so one added cycle fails every event, and dropping the file loses the checks that the power figures rest on. The reset simulation lists nine outputs.
     - high
     - The derivative has a gating-check file of its own with every released rule, its durations in one package from the derivative's event sequence table, and its own binds. The reset simulation lists eleven outputs.
     - Every run of ``make d1200-sim`` with the derivative's gating checks bound; ``make d1200-gating-bad``, in which each of three durations moved by one cycle fails
   * - R41
     - An outline from the first synthesis is outgrown by the trial. The released outline was 52.1% of the frozen netlist and 54.998% placed after release 1.1, against the floorplan check's 55%, and the trial's pipeline cuts and the repair at 833 ps add cells of that order.
     - medium
     - The trial's outline is provisional, at 52% of the first synthesized netlist. The outline is derived again at RTL freeze from the frozen netlist.
     - The floorplan check on the derivative's global placement in CI, and the trial's utilization in the run "Trial of the 1.2 GHz derivative"
   * - R42
     - ``cells`` is the planned size, which the size check multiplies by 1.5, so a limit of 60,000 lets a netlist of 90,000 cells pass.
     - low
     - Kept at twice the estimate of 30,000, as in the released limits, because synthesis settings alone move the count by half. The trial gives the derivative's own count against the estimate.
     - First synthesis count in the run "Trial of the 1.2 GHz derivative", and the size check of the derivative's sign-off
   * - R43
     - The latency margin is 30 cycles, not 45. The event sequence table gives 475 of 520 cycles, but the testbench measures 486 in the workload and 490 at worst.
     - low
     - Cycles added by the derivative are budgeted against the measured 490.
     - ``record_latency_cycles`` at most 520 in every run of ``make d1200-bench``, short events behind full ones and empty events included
