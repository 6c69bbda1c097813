Vertexer specification
======================

The vertexer finds the primary vertex of each Level-1 trigger event from the
z0 of its tracks. Tracks arrive from the track finder on two lanes, one track
per lane per cycle. Each lane fills its own z0 histogram, and every pair of
beats that holds a passing track is stored. When an event has ended, a scan adds the two histograms and picks up
to ``NUM_VERTICES`` candidate vertices. The stored tracks are then read once
and associated to each candidate, which gives each vertex its track count,
scalar pT and missing px and py. Tracks of the primary vertex also fill a
phi-eta pT map per lane, in which a 3x3 local-maximum search finds eight jet
seeds, of which those at or above a programmable threshold are reported. The
vertices and seeds leave as one four-beat record.

The block is hardened flat on ASAP7 with ten SRAM macros and runs at
1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C). It sustains one
event of 512 tracks every 340 cycles, and each record ends at most 520 cycles
after its event's last track. The ports, track word, record and registers are
given in the interface description, which this page uses without repeating.

Size
----

The first synthesis of the whole block at ``NUM_VERTICES`` = 4 came to
26,986 cells with 7,719 flip-flops, 276 clock gates and the ten macros (run
record "First synthesis"). That is about half of the 47,000 cells that the
plan estimated, mostly because the association, the peak scan and the
register file came out smaller than their estimates. The planned size is
therefore 27,000 cells, plus the hold buffers at the 1,404 macro inputs that
the clock tree stage adds. ``NUM_VERTICES`` stays at 4, the largest value that
the record holds, since a lower value would move the count further from the
50,000 of the requirements. Each vertex adds about 600 cells to the
association.

Processing
----------

All widths below are exact. No intermediate value overflows unless a
saturation or clamp is stated.

Quality cuts and weight
^^^^^^^^^^^^^^^^^^^^^^^

A beat passes when all of these hold, with the cut values of the
``CUT_CHI2``, ``CUT_STUBS`` and ``CUT_PT`` registers:

* ``trk_valid`` is 1;
* ``chi2_rphi`` is at most the ``chi2_rphi`` maximum;
* ``chi2_rz`` is at most the ``chi2_rz`` maximum;
* ``stub_count`` is at least the ``stub_count`` minimum;
* ``pt`` is at least the ``pt`` minimum.

Its weight is min(``pt`` >> 3, 508), a 9-bit value in 0.25 GeV steps that
saturates at 127 GeV. Only passing beats count anywhere below.

Derived fields
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Rule
   * - z bin
     - 8
     - bits 11:4 of ``z0`` + 2048, so bin 128 starts at z0 = 0
   * - window index
     - 4
     - bits 14:11 of min(\|``tanl``\|, 32767)
   * - eta bin
     - 4
     - the number of *k* in 0 to 14 with ``tanl`` >= ``ETA_EDGE[k]``, signed compare
   * - phi bin
     - 5
     - bits 11:7 of ``phi0``

Histogram
^^^^^^^^^

Each lane has a histogram of 256 bins with 16-bit sums. A passing beat adds
its weight to the bin of its z bin, and a sum that would pass 65,535 stays at
65,535 and sets the record's histogram-saturated flag. Both lanes' histograms
start every event at zero.

Peaks
^^^^^

For bin *i*, h[*i*] is the sum of the two lanes' bins (17 bits, not
clamped), and the window sum w[*i*] = h[*i* - 1] + h[*i*] + h[*i* + 1] (19
bits), where bins outside 0 to 255 count as zero. The key of bin *i* is the
pair (w[*i*], h[*i*]), compared on w first and on h when the w are equal.
Keys of bins outside 0 to 255 are (0, 0).

Bin *i* is a peak when all of these hold:

* w[*i*] > 0;
* its key is greater than the keys of bins *i* - 1 and *i* - 2;
* its key is greater than or equal to the keys of bins *i* + 1 and *i* + 2.

Exactly one bin of a flat top passes, the lowest. The peaks with the
``NUM_VERTICES`` highest keys become the vertices, in falling order of key;
of two equal keys the lower bin comes first. The vertex count is the number
of vertices found, 0 to ``NUM_VERTICES``.

Association
^^^^^^^^^^^

For vertex *v* with z bin *b*, the centre in z0 units is
c = 16 *b* + 8 - 2048. A passing beat is associated to vertex *v* when
\|z0 - c\| <= ``WINDOW[window index]``. A beat can be associated to several
vertices, and counts in each of them.

For each vertex the block sums, over its associated beats:

* the track count (10 bits);
* the scalar pT, the sum of weights (18 bits, saturating at 2^18 - 1, which
  512 tracks cannot reach);
* px and py, each track's signed components (below), in 21-bit signed
  accumulators that no event can overflow.

The record's missing px is -(sum of px) and missing py is -(sum of py), each
clamped to -65,536 to 65,535 only when the record is formed. A clamp sets the
sum-saturated flag. Because the sums are exact until then, the result does
not depend on the order of the tracks.

Track components
^^^^^^^^^^^^^^^^

Let q = ``phi0`` bits 11:10 and *a* = ``phi0`` bits 9:4. With T = the
``COS`` table:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - +T[*a*]
     - +T[63 - *a*]
   * - 1
     - -T[63 - *a*]
     - +T[*a*]
   * - 2
     - -T[*a*]
     - -T[63 - *a*]
   * - 3
     - +T[63 - *a*]
     - -T[*a*]

The magnitude of each component is (weight * T + 512) >> 10, which is the
product rounded half up to 1/16 GeV, at most 2,032. The component carries
the sign of the table row. A track therefore gives the same magnitudes at
phi and at phi + π.

Jet map
^^^^^^^

Each lane has a map of 32 phi bins by 16 eta bins with 16-bit cells. Every
beat associated to vertex slot 0 (the primary vertex) adds its weight to the
cell (phi bin, eta bin) of its lane's map. A cell that would pass 65,535
stays there and sets the jet-saturated flag. An event with no vertex fills
nothing. Both maps start every event at zero.

Jet seeds
^^^^^^^^^

The cell value c[phi][eta] is the sum of the two lanes' cells (17 bits). The
scan order of a cell is n = 16 phi + eta. Cell (phi, eta) is a seed when
c > 0 and, for each of its eight neighbours (phi ± 1 modulo 32, eta ± 1,
where a neighbour with eta outside 0 to 15 is left out), c is greater than
the neighbour's value when the neighbour's n is lower, and at least the
neighbour's value when its n is higher. The eight seeds with the highest c
are kept, in falling order of c, and of two equal values the lower n comes
first. The seed's pT in the record is min(c, 65,535), and a clamp sets the
jet-saturated flag.

Jet seed threshold
^^^^^^^^^^^^^^^^^^

Let T be bits 7:0 of ``JET_SEED_MIN`` and p the 16-bit pT field of a kept
seed. The seed is reported when p >= T, which the hardware evaluates as
p[15:8] != 0 or p[7:0] >= T. A kept seed that fails reads zero in all 25
bits of its slot. The kept seeds are in falling order of p, so the reported
ones are the first slots of the list and every slot after them is zero, as
an unused slot always was. The header is not changed, and its
jet-saturated flag is set as before. A clamped seed has p = 65,535 and
passes every T, so a seed that sets the flag is never removed. With T = 0
every record is the same as in release 1.1.

The result equals applying the threshold to every seed of the event before
the eight highest are kept, as the microarchitecture description shows.

T has 8 bits in the unit of the seed's own pT field, 0.25 GeV, so it spans 0
to 63.75 GeV. Seed thresholds of a Level-1 track-jet trigger are a few GeV,
and a cut near 64 GeV would remove almost every seed, so 8 bits cover every
useful value. They cost 8 scan flip-flops and one byte gate, where 16 bits
would cost twice that. Bits 31:8 of the register read as zero.

Event sequence
--------------

Events pass through the block in order, each in these steps, timed in
cycles from the edge that took the event's later last beat (the event end)
when every unit is free and lanes run at one beat a cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - Histogram pipeline drains
     - 4
     - 4
   * - Peak scan, 64 words of 4 bins, and peak pipeline
     - 70
     - 74
   * - Association, one track pair a cycle for each track pair of the event, and pipeline
     - up to 262
     - 336
   * - Jet search, 128 words with phi wrap, and pipeline
     - 135
     - 471
   * - Record, four beats
     - 4
     - 475

The association takes one cycle for each track pair of the event, so a short
event is associated in a few cycles. It reads only the stored pairs
(section "Work that follows the tracks").

Each histogram, track buffer and jet map exists twice (copies a and b), and
event *n* uses copy *n* mod 2 of each. A copy is held from the first write of
its event until the unit that reads it has finished: the histogram until the
peak scan has read and cleared it, the track buffer until the association
has read it, and the jet map until the jet search has read and cleared it.

Admission of last beats
^^^^^^^^^^^^^^^^^^^^^^^

A short event right behind a full one would otherwise wait for the full
event's association and jet search and end about 609 cycles after its last
track. The block therefore takes a lane's last beat only when all of these
hold, which bounds every record to 520 cycles after its event end:

* at least 136 cycles (one jet-search period) have passed since the
  previous event ended;
* the lane has not already taken the last beat of an event that has not
  ended;
* every copy that the event uses is free of earlier events, including the
  jet map copy that its association will fill;
* the association of the event before has finished or has paced 168 of
  its pairs, which it does one a cycle.

The last condition covers an association that starts late. After a stall
of the record port, the association of the event before waits for its
record bank, and a full event taken without the condition would have its
record end 533 cycles after its event end. Once that association starts at
cycle *S*, the record of a full event behind it ends at most about *S* +
673: that association (262 cycles), this event's association (262), its
jet search (135) and the record (4) take 663 cycles, and the starts and
the jet fills' drains between them about 10 more. A permission given on
one edge is used on the edge after next, so a last beat held until *S* +
168 is taken at *S* + 170 at the earliest, and the latency stays at about
673 - 170 = 503 cycles. In a stream of full events the association of the
event before starts at least 74 cycles after its own event end, and has
run at least 185 cycles when the next event ends, so the condition never
acts there and the event rate is unchanged. A short event right behind a
full one waits for the condition, and its latency counts from its accepted
last beat. Simulation of full and short events with the record port
stalled at a range of points measured up to 503 cycles for every record
whose port was free from its event end on, and the repair testbench's
stall run measures 501 cycles on release 1.2 with ECO 2.

The permission is a register, and ``lane*_ready`` is formed from it and
``lane*_last`` in one gate, so the port can refuse a last beat in the same
cycle in which it takes ordinary beats.

Backpressure
^^^^^^^^^^^^

The track buffer has no write mask, so the word of pair *i* is written when
track *i* of both lanes is known. A per-lane buffer of 8 fields absorbs skew between the
lanes, and a lane that runs 8 beats ahead of the other is held off. A lane
that has sent its last beat contributes invalid halves for the remaining
words.

When ``rec_ready`` is low the record waits on the port, the next results
wait in the jet search and the association, and new events are refused at
the lanes once the copies they need are held. No result is dropped.

Clocks and resets
-----------------

``clk`` runs the whole datapath. ``axi_clk`` runs the AXI slave and the
register file, and is divided from ``clk`` outside the block with its rising
edges on every second ``clk`` edge. The two are timed together as one
synchronous system. The core reads the configuration registers directly,
since a path from ``axi_clk`` to ``clk`` has a full ``clk`` period. A level
that passes from ``clk`` to ``axi_clk`` must hold for two ``clk`` cycles,
because ``axi_clk`` samples on every second edge only. ``STATUS`` is built
from such levels.

The clock pins must arrive at the block within 15 ps of each other. The
constraints add this skew to the uncertainty of every path between the two
clocks, and chip integration must meet it.

Each reset passes through a two-stage synchronizer in its own domain and is
applied synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. What each reset does alone is given in the interface description,
section "Resets".

Test and power
--------------

Every flip-flop is replaced by a scan flip-flop and stitched into one of 40
chains of equal length, ordered by placement. The ``axi_clk`` flip-flops
come last in chain order, so they fill chains of their own except one, which
holds flip-flops of both clocks with a lockup latch between them. In shift mode both clocks run at 5 ns with
``scan_en`` at 1.

Clock gates with a test enable on ``scan_en`` stand in front of every
register group that has an enable: pipeline stages by their valid, the
vertex accumulators by their association bit, line buffers, and table
registers by their write strobe. At least 92% of flip-flops sit behind a
gate. Enables and isolation controls are registered one stage ahead and
duplicated per unit where they reach the paths named as risks. Three kinds
of fine gate take their enable straight from an input instead, each with
more than half a cycle to spare at SS: the lane boundary's field registers
(``lane*_valid`` and the beat's ``trk_valid`` bit, 565 ps after the input
delay), the AXI channel registers (the ``s_axi_*valid`` pins), and the jet
search's zero-word skip (the map memory's read data, about 500 ps). The
memories' own gates take the access pins of the same cycle, and the track
store's unit gate takes the event controller's ``open`` in the cycle in
which it is decided, each with about 300 ps to spare in synthesis. The
register ``field_stage_valid`` of each lane opens both the track store's and
the histogram fill's unit gates, and the core reset opens every gate. The
multiplier operand registers load only for a passing track that is
associated to some vertex, and each vertex's accumulators load only for its
own tracks.

The clocks are gated at two levels. A unit gate near the root of each
unit's subtree stops the whole unit while it has no work, and the fine gates
of its register groups stand behind it. A unit gate opens on reset, on the
valid or start that brings work, or on the unit's own busy register, so its
enable comes from registers and has nearly a whole cycle to reach the gate.
A null beat counts as an invalid track everywhere: field registers load only
for a valid track, and a null beat carries only its valid and last bits. The
memories' clock pins stand behind gates of their own (below), which the
tree hangs ahead of the registers to meet the memories' hold. The
microarchitecture description lists the
gates and their enables.

Standard-cell power is measured at TT on the routed netlist with its
extracted wires, using the activity of the testbench runs ``idle``,
``partial`` (30% of beats carry a track) and ``workload``. Idle must be at
most 15% and 30% occupancy at most 50% of full load.

Work that follows the tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.1 the block's work follows the tracks rather than the beats
or the events. Both loads are compared at one event rate, so a sparse event
is never taken faster than a full one. The peak scan and the association,
which lie on the loop that opens the next event, keep their released
durations in cycles and skip only reads, writes and clocks.

* A pair of beats with no passing track in either half is not written to
  the track buffer. The stored pairs keep their order, so word *i* holds the
  *i*-th stored pair. The pair that holds the event's later last beat is
  always stored, so every event has at least one stored word and its
  association ends.
* The association takes one cycle per pair of the event, as before, but
  reads only the stored words and stops its clocks for the other cycles.
* In the lanes, the track store and the association, a small control
  subtree (valid, last, pointers, counts) steps on every beat, and every
  subtree that holds track fields opens only for a valid or passing track.
* Occupancy flags let the peak scan and the jet search skip the read and
  the clear of memory words that no fill wrote. Each histogram fill keeps a
  flag for every group of four words of each copy, set by its writes and
  cleared when the scan has read the copy. The jet search keeps a flag for
  every phi row of each map copy, set by either fill's writes and cleared
  with the row's last word. A skipped word is taken as zero, so every window,
  line buffer and wrap register that it passes loads zero, exactly as from a
  read. Rows 0 and 31 of the jet map are neighbours across the phi wrap: row
  0 is read once and kept for row 31, so its flag is cleared by its only read
  and no row 0 of an earlier event stays in the wrap register. Every core
  reset sets all flags, so the first scan after a reset reads and clears
  every word of each copy.
* Registers of the scans whose value is zero keep a flag, and take no clock
  when zero would replace zero.
* Each memory has a clock gate in front of its clock pins, opened by its
  own read, write or chip enable of the same cycle, or by the core reset, so
  a memory without an access in a cycle takes no clock edge. The gate takes
  no enable from an earlier cycle, so it is open through the reset and for
  every write of the clear that follows it.
* Each register group of the event controller sits behind a gate that opens
  only in a cycle in which the group can change, and the controller's unit
  gate opens only when one of them does.

Power budget
^^^^^^^^^^^^

The budget below splits the limits by unit for all three loads. It starts
from release 1.0's routed figures (run record "Power breakdown of release
1.0 and budget"), in which 30% occupancy costs 65.7% of full load. Full load
must stay above idle divided by 0.15, so savings that are equal at both
loads are bounded by the idle limit, and those of the trunk, which also
lower idle, come first. The track units carry most of the change: at 30%
occupancy they must run at about a third of their full-load power.

.. list-table:: Standard-cell power budget at TT (mW)
   :header-rows: 1

   * - Unit
     - Release 1.0 idle / 30% / full
     - Budget idle / 30% / full
   * - Lanes (both)
     - 0.057 / 0.806 / 1.674
     - 0.05 / 0.45 / 1.60
   * - Track store
     - 0.003 / 0.769 / 1.252
     - 0.003 / 0.40 / 1.20
   * - Association
     - 0.010 / 0.817 / 1.381
     - 0.01 / 0.45 / 1.33
   * - Histogram fills (both)
     - 0.013 / 0.338 / 0.890
     - 0.013 / 0.32 / 0.89
   * - Jet-map fills (both)
     - 0.014 / 0.167 / 0.160
     - 0.014 / 0.17 / 0.16
   * - Peak scan
     - 0.007 / 0.284 / 0.335
     - 0.007 / 0.15 / 0.22
   * - Jet search
     - 0.008 / 0.563 / 0.569
     - 0.008 / 0.15 / 0.16
   * - Event controller
     - 0.006 / 0.221 / 0.223
     - 0.006 / 0.12 / 0.12
   * - Record, register file, resets, top
     - 0.025 / 0.057 / 0.063
     - 0.025 / 0.057 / 0.063
   * - Clock trunk, with the memories' branch
     - 0.809 / 0.809 / 0.809
     - 0.55 / 0.60 / 0.65
   * - Total
     - 0.952 / 4.831 / 7.357
     - 0.69 / 2.87 / 6.39
   * - Ratio to full load
     - 12.9% / 65.7%
     - 10.7% / 44.8%

Release 1.1 gives 0.655 / 3.999 / 7.163 mW, 9.1% idle and 55.8% at 30%
occupancy (run "Release 1.1"). The trunk, the event controller and idle met
their budget. The track units and the jet search did not, for the reasons
that the run "Power changes of release 1.1" gives, so the 30% limit is not
met.

To reach 50%, the 30% figure less half the full-load figure must fall by
0.42 mW. Much of the 30% figure costs about the same at both loads: the
clock trunk (0.515 mW), the jet search and the jet-map fills (0.63 mW,
because the primary vertex has about 47 tracks an event at both loads) and
the lanes' per-beat control, whose unit-gate branches alone take 0.22 mW.
Four attempts have been made: field registers that load only for valid
tracks, zero-word skips with controller gates, a trial of packed track
words, and release 1.1's work that follows the tracks. The track units'
cost per stored word is small. The association fell from 0.817 to 0.670 mW
at 30% occupancy when the words it reads fell from 100% to 46% of the
pairs, so storing tracks in place of pairs would save about 0.05 mW in each
of the association and the track store. With the lane branch split as well
(at most 0.075 mW), the levers reviewed for release 1.2 reach about 0.14 mW
of the 0.42 mW, or about 54%, and were not adopted. A fifth attempt must
take 0.42 mW off the 30% figure alone, or about 0.84 mW off the work that
costs the same at both loads, while full load stays above idle divided by
0.15. The 30% limit therefore stays pending in release 1.2.

Floorplan
---------

The outline is frozen from the netlist of the frozen RTL (commit b7d42ed).
Its cells, as scan flip-flops, take 4,966 um2 and the ten macros 4,869 um2,
so 52% utilization needs 18,914 um2, which at 1.4:1 is 162.72 x 116.23 um.
Rounded to whole sites of 0.054 um and whole rows of 0.27 um, the core is
3,013 sites by 430 rows, 162.702 x 116.1 um (18,890 um2, aspect 1.401). A
margin of 1.62 um (six rows) on each side holds the M8 and M9 supply ring,
so the die is 165.942 x 119.340 um (19,803.5 um2). The floorplan stage
takes this outline as a setting, and the floorplan check fails on any
other. A later netlist's share of the core is reported and never resizes
it.

Data flows from west to east through three macro columns, each memory with
its pins (one M4 edge) facing the logic that uses it:

.. list-table::
   :header-rows: 1

   * - Column
     - Memories
     - Orientation
     - Pins face
   * - Histogram
     - ``u_hist_l0_a``, ``u_hist_l0_b``, ``u_hist_l1_a``, ``u_hist_l1_b``, stacked over the core height
     - R0
     - west, toward the lane inputs and the histogram loops
   * - Track buffer a
     - ``u_trkbuf_a``
     - MY
     - east, into the track channel
   * - Track buffer b
     - ``u_trkbuf_b``
     - R0
     - west, into the track channel
   * - Jet map, lane 0
     - ``u_jetmap_l0_a``, ``u_jetmap_l0_b``
     - MY
     - east, into the jet channel
   * - Jet map, lane 1
     - ``u_jetmap_l1_a``, ``u_jetmap_l1_b``
     - R0
     - west, into the jet channel

The free width between the columns is shared by the units' cell estimates:
29% west of the histogram column (lanes, fills, peak scan), 9% between it and
the first track buffer (event control and fields), 16.5% in the track
channel, 17% east of it (association sums), 24% in the jet channel and 4.5%
at the east edge (record). Each macro keeps a halo of 1.5 um by 1.08 um, and
each pin edge keeps room for five hold buffers per input. The jet-map
memories are shifted so that their pins sit midway between M5 tracks,
because a via dropped on a pin next to the memory's own supply bar breaks the
M4 spacing rule.

Pins are placed by edge: ``lane0_*`` on the north half and ``lane1_*`` on the
south half of the west edge, ``rec_*`` on the east edge, the AXI port, the
clocks and the resets on the north edge, and ``scan_*`` on the south edge,
each chain's input and output side by side in chain order.

Signals are routed on M2 to M7. A third of the M7 tracks is left to the
top's buses: routing obstructions of 8 tracks in every 24 run over the whole
block (108 stripes), which the global router sees too. Supply wires may
cross them.

The power grid is designed from the memories' current. Sign-off's power
run finds 94 mW at full load, 87 mW of it in the memories, so a register
file draws 12.7 mA and a track buffer 11.4 mA of each rail, against 10.9 mA
for all the standard cells spread over the core. The block is fed over its
own M9 straps, so a memory's drop lies almost all in the via stacks from the
M9 straps down to its M4 supply bars. A stack with one cut a level has
46.3 ohm, which gave the 19 bars of a histogram memory 31 mV (4.4% of
0.7 V) with the first grid.

The grid therefore has M9 straps of 0.72 um, which follow the reserved M7
stripes so that no supply via stack lands inside a stripe. Stripe *k* covers
M7 tracks 24 *k* to 24 *k* + 7, and the first M7 track lies 0.016 um from
the die's west edge, so the 16 free tracks between stripes *k* and *k* + 1
are centred 1.536 *k* + 1.008 um from that edge. Each strap is centred on
one of these gaps, ``VSS`` and ``VDD`` in turn, so each net repeats every
3.072 um (two stripe periods) with the two nets 1.536 um apart. Only gaps
whose strap keeps 0.5 um from the ring are used (*k* = 1 to 105). Any
7.4 um of a memory bar then lies under two whole straps of each net, which
covers the narrowest memory (8.36 um).

Each stack to a memory bar has three cuts on V8, two on V7, V6 and V4 and
one on V5, about 28 ohm, which gives 0.74 ohm a memory or about 9 mV. M8
straps of 0.2 um lie over each memory bar, on the bar's own net, and tie
the M9 straps together across each memory. M8 does not run over the
standard cells, because it would lie parallel to the rails and block their
stacks. The stacks to the cell rails (M1 and M2 followpins) take one cut a
level, so that M3 to M7 stay open for signals. A ring of 0.48 um on M8 and
M9 runs in the core margin. The power-grid stage fails when a supply shape
on M7 reaches into a stripe. Sign-off measured 1.52% on VDD and 1.35% on
VSS with this grid (run "Power grid mesh", section on the stripe gaps).

Clock trees
-----------

Both trees are built from a BUFx16f root with LVT buffers (BUFx4 to
BUFx16f) and a skew bound of 20 ps, and the earlier tree gets delay buffers
at its root until the mean register arrivals of the two lie within 6 ps at
SS. The registers of each clock, and of both clocks together, must lie
within 30 ps of each other at SS, TT and FF once the layout is extracted.

Every stage from the tree on estimates its wires from the extraction rules,
so the tree stage times the clock nets as the routed layout is timed. An
estimate from the platform's default wire values prices clock wire about a
fifth too high, which made the die-wide ``clk`` tree 22 ps late and the
compact ``axi_clk`` tree 4 ps late, so the trees drifted apart once routed
(run "Clock trees"). The trunk nets are routed on M4 to M7 with a rule of
double spacing, and the leaf nets on the signal layers M2 to M7.

Each memory has its own clock gate (ICGx1), enabled by its accesses. The
gates' clock pins are taken off before the tree and hung on a branch of their
own from the ``clk`` root. The gates stand beside the root, so that a closed
gate stops the whole line to its memory: a line of BUFx12f repeaters at most
100 um apart and a BUFx12f in front of the memory's clock pins. A BUFx8 at the
root drives the ten gates, and delay buffers in front of each gate bring its
memory 60 ps ahead of the registers' mean at SS, so that the memories' 55 ps
of hold is met with few delay cells. The branch loads the register tree with
one buffer input only. Tapping the memories from the register tree instead
loaded the few ungated trunk chains and put their registers up to 50 ps late
(run "Clock trees"). The gates' enables come from the memories' own logic, so
they reach the root over a long wire, and setup is repaired on them with the
rest of the design.

After the tree is built, each BUFx12f and BUFx16f of it takes the smallest
of BUFx4, BUFx6f and BUFx8 that moves the registers below it by no more than
1.5 ps at SS and 1 ps at FF. The tree builder puts its largest buffer at the
root of every gated branch, where it drives only a few buffers.

With the unit gates, only about 43 registers stay on the ungated trunk, and
the tree builder gives each of them a delay chain of its own. After the
tree, each ungated leaf buffer whose registers miss the clock's mean by more
than 5 ps is moved to the trunk net nearest the mean, and a leaf whose only
load is one clock gate counts as such a leaf. Setup is repaired at SS and
hold at FF after the tree, with the constraints read again so that the port
budgets follow the tree.

RTL freeze
----------

The RTL is frozen at commit b7d42ed, the RTL of the whole sign-off run. From
there on, a change to ``rtl/`` needs a reason from a report, a review or a
failing test, and its commit names that reason. The idle and partial-load
power ratios, which the power script found over their limits, were such
reasons: commits 9ee2b14 to a9e8c14 added the unit gates and the gating of
null beats, each naming the figure of the power report that called for it.
Release 1.0 (commit 81dc137) holds that RTL.

Jet seed threshold change (ECO 1)
---------------------------------

Release 1.2 is release 1.1 with one functional change, the jet seed
threshold of section "Jet seed threshold", made as an ECO on the released
layout.

How the change is made
^^^^^^^^^^^^^^^^^^^^^^

The released RTL, model, testbenches and scripts stay as they are, so
``make signoff`` from a clean checkout still rebuilds the database of
release 1.1. The change is a patch in ``eco/``, which make applies to a copy
of the RTL and the model, and the copy is synthesized with the released
synthesis script. A script on the released routed database then brings in
the new register with its clock gate and enable decode, the read-mux leg,
the comparators and the slot masks. It places only new and resized cells,
with every other cell locked, stitches the new flip-flops into the chains
and routes the changed nets again. The ECO has its own sign-off
configuration, ``signoff/vertexer_eco.toml``, which includes the same locked
limits and takes the database of release 1.1 as its frozen start. Its make
targets begin with ``eco1-``. The released testbench runs unchanged on the
patched design, and the threshold cases run on the case testbench.

Area budget
^^^^^^^^^^^

The released layout places 10,388.97 um2 of cells, taps and memories in
the frozen core of 18,889.70 um2, a utilization of 54.998%, which leaves
0.37 um2 under the 55% of the floorplan check (its target of 52% and its
tolerance of 3 points). The routed database also holds the clock tree and
the 1,404 hold buffers, so the check's figure for the ECO is the released
placed figure plus the patch's net placed area. The patch's budget is
therefore its added placed area minus the area that the same ECO recovers
by downsizing cells with slack, which must be at most 0.3 um2, kept under
the 0.37 um2 for the rounding of the check.

.. list-table:: Estimated added area
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Threshold register
     - 8 SDFHx1
     - 2.92
   * - Byte clock gate
     - 1 ICGx1
     - 0.26
   * - Enable decode
     - about 5 simple gates
     - 0.36
   * - Read-mux leg
     - word decode and 8 AO22x1
     - 1.27
   * - Comparators, one per slot
     - 8 x 13 simple gates, and 8 inverters of the threshold shared by all
     - 9.55
   * - Slot masks
     - 200 AND2x2
     - 17.50
   * - Total
     -
     - 31.9

The estimate takes the cell widths of the ASAP7 library at its row height
of 0.27 um. A simple gate of the decodes is taken as 0.27 um wide. Each
comparator forms p[7:0] >= T and the OR of the upper byte with AOI, OAI and
OR4 gates of 0.216 to 0.378 um, 1.15 um2 a slot. Added alone, this area
would put the placed utilization at 55.2%, so the ECO must recover at least
31.6 um2.

The ECO measured less than the estimate. Synthesis keeps no mask on the
upper pT byte, since a seed whose upper byte is not zero passes every
threshold, and it merges the lower byte's masks with the pT clamp that they
replace, whose gates the ECO removes.

.. list-table:: Measured placed area of ECO 1 (run "ECO 1")
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Threshold register, byte gate and its clock buffer
     - 8 SDFHx1, 1 ICGx1, 1 BUFx4
     - 3.28
   * - Cones of the record slots, read data, responses and the gate's enable
     - 311 gates
     - 31.45
   * - Gates of the old cones, removed
     - 124 gates
     - -11.42
   * - Repair of the new paths
     - 2 buffers, new gates sized
     - 0.22
   * - Downsizing of cells with slack, port paths, clock cells and hold buffers left out
     - 1,118 released cells, as sign-off counts them
     - -24.21
   * - Net placed area
     -
     - -0.69

The net placed area of -0.69 um2 is within the budget of 0.3 um2, so the
floorplan check's figure for the ECO is the released placed figure less
0.69 um2, which stays at 55.0%. The estimate of 31.9 um2 before recovery
came out at 23.5 um2 measured, mostly because the masks of the upper pT
byte were not needed.

Scan chains
^^^^^^^^^^^

Release 1.1 has 7,848 flip-flops in 40 chains, 8 of 197 and 32 of 196. The
change adds 8 ``axi_clk`` flip-flops, so release 1.2 has 7,856, which is 16
chains of 197 and 24 of 196. Seven ``axi_clk`` chains take one new
flip-flop each. The mixed chain takes the eighth, and its clock boundary
moves by one flip-flop: it gives its last ``clk`` flip-flop ahead of the
lockup latch to a ``clk`` chain of 196, so every chain stays within one
flip-flop of the others. The mixed chain keeps the only lockup latch.

The 1.125 GHz grade (release 1.3)
---------------------------------

Release 1.3 adds a faster grade of release 1.2 that shares its metal. The
grade runs ``clk`` at 888 ps (1.125 GHz) and ``axi_clk`` at 1776 ps, divided
by two and aligned as before, with scan shift at 5 ns. Its function, RTL,
outline, pins, macros, placement, clock tree and wires are those of
release 1.2 with ECO 2, which stays the 1.0625 GHz part.

Budgets at 888 ps
^^^^^^^^^^^^^^^^^

The uncertainties (28 ps and 56 ps for setup, 8 ps for hold) and the port
budgets (376 ps each way on the lanes, 470 ps on the record, 850 ps on AXI)
stay in picoseconds, because clock jitter and the top's wires do not scale
with the period. Every other target is the released one. The lane ready
path sets the grade's clock: ``lane?_last`` reaches ``lane?_ready`` through
one gate inside the cycle, which leaves the block 888 - 376 - 376 - 28 =
108 ps, against 105.1 ps in release 1.2's sign-off. At 833 ps it would
leave 53 ps, which no swap reaches, so a faster part needs a registered
lane ready. The macro power for IR analysis scales with the clock, to
3.2 mW for each two-port and 5.3 mW for each single-port macro.

How the grade is made
^^^^^^^^^^^^^^^^^^^^^

The ASAP7 libraries give each cell in three threshold-voltage flavours
(R, L and SL) with the same footprint and pins, and at SS a cell is about
20% faster in LVT and 32% in SLVT than in RVT. The grade is made by
swapping flavours alone on the routed database of release 1.2 with ECO 2,
so no cell moves
and no wire changes. Each swap round times the layout in sign-off's timer
with sign-off's parasitics and the grade's functional constraints, and
walks the failing endpoints from the worst:

1. Cells of each failing path go from RVT to LVT, the slowest first, until
   the estimated gain covers the path's miss.
2. Cells go to SLVT where LVT is not enough.
3. Where a path still misses, its launching flip-flop is swapped, but only
   where the hold of the flip-flop's own scan link at FF keeps the
   clock-to-output that the swap removes (about 6 ps from R to L, 4 ps from
   L to SL, 10 ps from R to SL) and a margin of 3 ps. The scan link is a
   wire to the next scan input, and release 1.2's worst hold (+4.4 ps) is
   on such a link.

After each step, hold is timed at FF, and a swap on a path that falls
below 3 ps of hold is taken back. Clock cells, clock gates, memories, the
port buffers and the hold buffers of the repair stages are never swapped.
The final stage applies the rounds' swap lists, 111 cells in all, to ECO
2's own database and checks that every cell then has the master and place
of the last round. The grade adds no area, so the floorplan check reads
ECO 2's figure.
The grade's configuration, ``signoff/vertexer_1125_eco2.toml``, takes ECO
2's final layout as its frozen start and keeps ports, pins, pin order,
outline, placement, clock tree, logic and every metal and via layer. Its
make targets begin with ``grade1125-``.

SLVT and LVT leak more than RVT, so the idle and 30% occupancy power rise
a little at the same activity. The power script runs the testbench at
the grade's period, and the idle limit of 15% still holds.

The 1.2 GHz derivative (release 2.0)
------------------------------------

The derivative runs ``clk`` at 833 ps (1.2 GHz) and ``axi_clk`` at 1666 ps,
divided by two and aligned as before, with scan shift at 5 ns. Its
function is release 1.2's, the programmable seed threshold included, and
its targets are the requirements' own, with the uncertainties and port
budgets in picoseconds as the grade keeps them. It has RTL and a layout of
its own, because no flavour swap brings release 1.2's RTL to 833 ps: the
path from ``lane?_last`` to ``lane?_ready`` would have 53 ps inside the
block against the 105.1 ps that release 1.2's sign-off reads. The
derivative's lanes therefore have a registered ready and a second output,
the last-beat permission (interface description, section "The 1.2 GHz
derivative (release 2.0)").

Releases 1.1, 1.2 and the grade keep their files and rebuild unchanged. The
derivative's changed modules are whole files in ``d1200/rtl``, with the
released module names, and its file list takes every other module from
``rtl/``. Its model is release 1.2's. Its configuration is
``signoff/vertexer_1200.toml`` with the locked limits, and its make targets
begin with ``d1200-``.

Budgets at 833 ps
^^^^^^^^^^^^^^^^^

The port budgets count from the mean clock arrival at the registers, as in
the released part. With 28 ps of setup uncertainty on ``clk`` and 56 ps on
``axi_clk``, and 15 ps of pin skew on paths between the clocks, the block
has these times for its logic, each less the capturing register's setup:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Path
     - Sum
     - Time in the block
   * - ``clk`` register to register
     - 833 - 28
     - 805 ps
   * - ``axi_clk`` register to register
     - 1666 - 56
     - 1610 ps
   * - ``axi_clk`` to ``clk``
     - 833 - 28 - 15
     - 790 ps
   * - ``clk`` to ``axi_clk``
     - 833 - 56 - 15
     - 762 ps
   * - Lane input pin to its boundary register
     - 833 - 376 - 28
     - 429 ps
   * - Clock to ``lane*_ready`` and ``lane*_last_ready``
     - 833 - 376 - 28
     - 429 ps
   * - Clock to the record outputs
     - 833 - 470 - 28
     - 335 ps
   * - ``rec_ready`` to the output stage's load enable
     - 833 - 470 - 28
     - 335 ps
   * - AXI inputs, ``bready`` and ``rready`` included, and AXI outputs
     - 1666 - 850 - 56
     - 760 ps
   * - Memory read data to a register
     - 833 - 28 - 252
     - 553 ps
   * - Register to a memory input
     - 833 - 28 - 58
     - 747 ps

The memories' read data arrives 218 ps after their clock, 252 ps with the
10% memory derate and the 5% OCV, and their setup is 58 ps derated, as in
the released part. Hold keeps 8 ps of uncertainty and the memories' 55 ps
derated hold. The reset pins keep their 470 ps bound. The released lane
ready path needed 833 - 376 - 376 - 28 = 53 ps from ``lane?_last`` to
``lane?_ready``; in the derivative no input reaches an output in one cycle,
and the clock-to-output of a flip-flop and one gate fits the 429 ps with a
wide margin. ``rec_ready`` loses 108 ps against the released 443 ps, and
the AXI ready inputs 216 ps against 976 ps.

Lane interface
^^^^^^^^^^^^^^

Each lane's ``ready`` and ``last_ready`` are flip-flops, each through one
gate with the synchronized core reset, so both close in the first cycle of
a core reset as the released port does. ``rst_n`` passes one two-stage
synchronizer (``u_sync_rst``), whose output is the core reset that clears
the registers behind the ports and gates ``lane*_ready`` and
``lane*_last_ready``, so the ports close on the same edge as those
registers. The ready flip-flop
holds what the released port held before its last-beat gate, and the
permission flip-flop holds the admission of section "Admission of last
beats". The finder applies the permission to a last beat itself, so the
rule for a transfer is the released one. The even-edge condition is met
inside, because the permission register alternates with the phase. A lane's
256th beat needs the admission as a last beat does, and the lane lowers
``ready`` for it where the admission does not hold, since the finder
cannot know which beat is the 256th.

Jet seed threshold
^^^^^^^^^^^^^^^^^^

The record keeps a ``clk`` copy of ``JET_SEED_MIN``, so that the eight seed
compares start from a ``clk`` register. The copy loads on the ``clk`` edge
after the register changes, through a clock gate that opens only while the
two differ or during a core reset, and the compares' results are
registered with the record. A record formed on ``clk`` edge *F* uses the
value that the register held two ``clk`` edges earlier, one edge later
than in release 1.2. A write completed before the edge that takes an
event's first beat applies to that event. A later write gives the event's
seeds the old or the new value, the same in all eight slots, as in release
1.2. A register reset returns the threshold to 0 on ``axi_clk`` edge 3,
and the copy follows on the next ``clk`` edge. A core reset keeps both.

Cuts and eta edges
^^^^^^^^^^^^^^^^^^

The lane input applies the cuts, the weight, the window index and the eta
edges on the edge after a beat is taken, also where the beat then waits in
the lane's two-entry buffer. In the released part they were applied when
the beat left that buffer. Only a configuration write during an event can
see the difference, and such a record is unspecified in both.

Event sequence of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's RTL cuts add these cycles to the event sequence, timed as
in section "Event sequence" from the event end:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Step
     - Released
     - Derivative
     - Ends at
     - Added by
   * - Histogram pipeline drains
     - 4
     - 5
     - 5
     - read data registered before the add
   * - Peak scan, 64 words of 4 bins, and peak pipeline
     - 70
     - 71
     - 76
     - byte sums ahead of the keys
   * - Association, one track pair a cycle, and pipeline
     - up to 262
     - up to 264
     - 340
     - three-stage multiplier, one fold cycle of the sums
   * - Jet search, 128 words with phi wrap, and pipeline
     - 135
     - 136
     - 476
     - cell sum over two stages
   * - Record, four beats
     - 4
     - 4
     - 480
     -

The association takes the event's track pairs plus 8 cycles, in place of
plus 6. The partial and full loads keep one event rate, because no step's
duration depends on the load. The record's latency can vary by up to two
cycles with the event's content. After a one-beat event it ends 230 cycles
after the event end when no track passes, and 231 or 232 cycles when one
does, depending on the content of the jet map, against 226 or 227 in
release 1.2.

The admission spacing is one jet-search period, which grows from 136 to
137 cycles with the search's added stage. A last beat is therefore taken
on the first even edge at least 137 edges after the previous event end,
so the event ends of a stream of short events stand 138 cycles apart, and
their records 136 to 140. The hold for the association of the event
before keeps its 168 pairs. With the derivative's durations (associations
of 264 cycles, jet search 136, record 4, and about 10 cycles of hand-offs)
the record of a full event ends about 678 cycles after that association
starts, which bounds the latency to about 678 - 170 = 508 cycles.
Simulation of the same stalls on the derivative measured up to 508.

The table gives 480 of the 520 cycles that a record may take after its
event end, 5 more than the released 475. The released part measured up to
490, 15 cycles over its table, in waits that the table leaves out.
Against that worst, the derivative's 5 added cycles give 495, and
the budget for added cycles is 30. The derivative's testbenches measure
up to 494 cycles (runs ``skew`` and ``corner_cases``), and 491 in the
workload.

A 512-track event arrives every 256 cycles at one beat a lane a cycle.
The next event opens when the association two events back has finished,
so two event intervals take 5 + 71 + 264 + 256 = 596 cycles, 298 an
event, against the released 296. The workload measures 300 cycles an
event and the run with unequal pass rates 332, against 340.

Size
^^^^

The derivative's first synthesis, with the registered lane interface on
release 1.2's RTL, came to 29,189 cells, 7,858 of them flip-flops and 355
clock gates, against the estimate of 30,000. The RTL cuts then brought it
to 34,098 cells with 8,923 flip-flops and 388 clock gates, 17% more: the
fills' read stage and second adder (about 1,900 cells), the association's
multiplier stages and sum parts with the peak scan's and jet search's
stages (about 3,300), less about 300 in the lane input and record. The
limits' ``cells`` stays at 60,000, twice the estimate.

Provisional floorplan
^^^^^^^^^^^^^^^^^^^^^

The trial's outline is 1.4:1 at 52% of the first synthesized netlist. Its
cells, as scan flip-flops, take 5,207.3 um2 and the ten macros 4,868.9
um2, so 52% utilization needs 19,377.3 um2, which at 1.4:1 is 164.71 x
117.65 um. Rounded to whole sites and rows, the core is 3,050 sites by 436
rows, 164.700 x 117.720 um (19,388.5 um2, aspect 1.399). With the released
margin of 1.62 um, the die is 167.940 x 120.960 um (20,314.0 um2). Pin
sides and spans, macro columns, keep-outs, the power grid and the M7
reservation are the released ones, placed by the released scripts from
this core; the four histogram macros stay a stack, spread over the new
height. ``lane0_last_ready`` and ``lane1_last_ready`` stand in their
lane's pin group beside ``ready``.

The outline is provisional. The cut RTL takes 55.7% of it as synthesized
and 57.4% after global placement with taps, over the floorplan check's
55%. At 52% of the cut netlist (5,937.1 um2 of cells) the core would be
about 170.6 x 121.8 um. The outline is derived again from the frozen
netlist at RTL freeze.

Frozen outline
^^^^^^^^^^^^^^

The derivative's RTL is frozen at commit 3b9acef, the RTL of its first
full pass (run "First full pass of the 1.2 GHz derivative"). From there
on, a change to ``d1200/rtl`` needs a reason from a report, a review or a
failing test, and its commit names that reason.

The outline is sized from the frozen netlist as the released one was. Its
cells, as scan flip-flops, take 5,937.1 um2 and the macros 4,868.9 um2, so
52% utilization needs 20,780.8 um2, which at 1.4:1 is 170.57 x 121.83 um.
Rounded to whole sites and rows, the core is 3,159 sites by 451 rows,
170.586 x 121.770 um (20,772.3 um2, aspect 1.401), and with the margin of
1.62 um the die is 173.826 x 125.010 um (21,730.0 um2). The synthesized
netlist takes 52.0% of the core and the placed design with taps 53.9%,
under the floorplan check's 55%. Pins, macro columns, keep-outs, grid and
the M7 reservation are placed by the released scripts from this core. The
derivative's locked limits hold this die as a goal of 21,726 to 21,734
um2 on ``die_area_um2``.
