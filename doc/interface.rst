Vertexer interface
==================

The vertexer takes tracks from the track finder on two lanes, sends one
record per event to the trigger output formatter, and is configured over
AXI4-Lite. Everything that you can observe at its ports is given here. The
rules that turn the tracks of an event into its record are in the
specification, section "Processing", and the reference model computes them
bit for bit.

Ports
-----

The reset column gives the value of an output while the reset of its own
domain is applied. Inputs have no reset value.

.. list-table::
   :header-rows: 1
   :widths: 20 5 6 9 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - Register clock, 1882 ps, rising edges on every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     -
     - Register reset, active low
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - clk
     -
     - A beat is offered
   * - ``lane0_last``, ``lane1_last``
     - in
     - 1
     - clk
     -
     - The beat is the lane's last of the event
   * - ``lane0_data``, ``lane1_data``
     - in
     - 96
     - clk
     -
     - Track word
   * - ``lane0_ready``, ``lane1_ready``
     - out
     - 1
     - clk
     - 0, also during the memory clear
     - The block takes the offered beat
   * - ``rec_valid``
     - out
     - 1
     - clk
     - 0
     - A record beat is offered
   * - ``rec_last``
     - out
     - 1
     - clk
     - 0
     - The beat is beat 3 of its record
   * - ``rec_data``
     - out
     - 128
     - clk
     - not reset
     - Record beat
   * - ``rec_ready``
     - in
     - 1
     - clk
     -
     - The formatter takes the beat
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     -
     - Write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     -
     - Write address offered
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - 0
     - Write address taken
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     -
     - Write data, bits 15:0 used
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     -
     - Byte strobes, bits 1:0 used
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     -
     - Write data offered
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - 0
     - Write data taken
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - not reset
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - 0
     - Write response offered
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     -
     - Write response taken
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     -
     - Read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     -
     - Read address offered
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - 0
     - Read address taken
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - not reset
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - not reset
     - Read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - 0
     - Read response offered
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     -
     - Read response taken
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     -
     -
     - Scan chain inputs, not read in functional mode
   * - ``scan_out``
     - out
     - 40
     -
     - not reset
     - Scan chain outputs, inserted with the chains

The AXI port has no ``awprot``, ``arprot`` or burst signals. Outputs marked
"not reset" are not cleared by a reset and can change up to edge 3 of their
domain's reset. They are unknown until the first transfer after power-up and
carry meaning only while their valid is 1. ``rec_last`` keeps its value of
the last beat while ``rec_valid`` is 0, and after a core reset it is 0 until
the next record's first beat.

Handshakes
----------

Every transfer is a valid/ready handshake that completes on a rising edge of
its clock with both signals at 1. A sender must hold valid, data and every
qualifier (``lane*_last`` included) until the transfer completes. The block
may raise ready before valid, and may lower ready without a transfer. The
block in turn holds ``rec_valid``, ``rec_last`` and ``rec_data``,
``bvalid`` and ``bresp``, and ``rvalid``, ``rdata`` and ``rresp`` until
their transfer, except when the reset of their domain takes effect.

Lane data, valid and last, AXI addresses and write data, and every output
but ``lane*_ready`` are registered at the boundary. The handshake outputs
(``rec_valid``, ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid``) pass one gate with the synchronized reset of their domain, so
that they close in the first cycle of a reset.

``lane*_ready`` is formed in one gate from two registered permissions, the
synchronized core reset and ``lane*_last``. The lane can therefore refuse a
last beat in a cycle in which it would take an ordinary one, so you must not
derive ``lane*_last`` from ``lane*_ready``. ``rec_ready``, ``bready`` and
``rready`` drive the load enables of their output stages directly.

Track word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 0
     - ``trk_valid``
     - 1 for a track, 0 for a null beat
   * - 16:1
     - ``pt``
     - unsigned, 1/32 GeV
   * - 28:17
     - ``phi0``
     - unsigned, 2π/4096 rad
   * - 44:29
     - ``tanl``
     - signed, 2^-12
   * - 56:45
     - ``z0``
     - signed, 1.17 mm / 16
   * - 64:57
     - ``chi2_rphi``
     - unsigned
   * - 72:65
     - ``chi2_rz``
     - unsigned
   * - 75:73
     - ``stub_count``
     - unsigned
   * - 95:76
     - d0 and hit pattern
     - not read

Events on the lanes
-------------------

An event is one run of beats on each lane, each run ended by a beat with
``last`` at 1. A lane carries 1 to 256 beats of an event, and a lane with no
track in an event sends one null beat with ``last``. A lane's 256th beat
ends its part of the event whether or not it carries ``last``, and the next
beat belongs to the next event. Beat *i* of lane 0 and beat *i* of lane 1
form track pair *i* of the event. The lanes of one event are independent, so
either may run ahead, and the event ends on the edge that takes the later of
its two last beats (the event end).

A last beat, and a lane's 256th beat, is taken only when the block admits
it. The admission is common to both lanes and holds when all of these are
true:

* the edge comes at least 136 ``clk`` edges after the previous event end;
* the jet search of the event two before has finished, which frees every
  memory copy that the event will use;
* the association of the event before has finished or has paced 168 pairs,
  one a cycle from its start, which holds back each event of a stream of
  events of more than about 50 pairs (one event every 186 cycles at 100
  pairs, 190 in the derivative), a short event right behind a full one,
  and an event that ends soon after the record port has stalled;
* the edge is even-numbered, counting the first rising edge of ``clk`` that
  samples ``rst_n`` high as edge 1, so a lane can take a last beat only on
  every second edge.

Ordinary beats are not held to these conditions. The lane lowers
``lane*_ready`` for every beat in these cases:

* during a core reset and the memory clear after it (section "Resets");
* when taking the beat would put the lane more than 8 beats ahead of the
  other lane, counting the beats whose partner in the same track pair has
  not been taken;
* after the lane's own last beat, once it holds two beats of the next event
  and the current event has not yet passed into the block. The lane can
  take the third beat at most 95 cycles after the event end (97 in the
  derivative). It waits that long only while the association of the event
  before is still running, because that association frees the track buffer
  copy that the next event will use.

Besides these cases, ``lane*_ready`` can be 0 on single edges, never two in
a row, mostly at a lead of 7 when the other lane takes a beat on the same
edge, and on the edge after the lane takes a last beat. A last beat refused
by the admission does not count against the lead, so a last beat offered at
a lead of 7 is taken on the first even edge at which the admission holds,
leaving the lane 8 beats ahead.

A lane whose partner has already taken its last beat is never held for
being ahead from the second edge after that last beat.

With ``rec_ready`` at 1 from the event end until its record has left, the
record of an event ends at most 520 ``clk`` cycles after the event end, and
events of 512 tracks are taken at one every 340 cycles or faster. Event ends
are at least 136 cycles apart, so the records of a stream of short events
follow each other at that interval on average. A record's latency varies by
one cycle with its content (226 or 227 cycles after the end of a one-beat
event), so two such records are 135 to 137 cycles apart.

Record
------

One record of 512 bits leaves for each event, in event order, as four beats
on ``rec_data``. Beat *b* carries record bits 128 *b* + 127 to 128 *b*, and
``rec_last`` is 1 on beat 3. With ``rec_ready`` at 1 the four beats leave on
consecutive edges. ``rec_valid`` can fall between two records, so you must
count beats or use ``rec_last`` to find the record boundary.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 15:0
     - Event number, 0 for the first event after a core reset, wrapping at 2^16
   * - 18:16
     - Vertex count, 0 to ``NUM_VERTICES``
   * - 19
     - Histogram saturated: an add to a bin of either lane's histogram would have passed 65,535 in this event
   * - 20
     - Sum saturated: a vertex's missing px or py was clamped
   * - 21
     - Jet saturated: an add to a cell of either lane's map would have passed 65,535, or a seed's pT was clamped
   * - 31:22
     - Zero
   * - 32 + 70 *k* + 69 to 32 + 70 *k*
     - Vertex slot *k*, *k* = 0 to 3
   * - 312 + 25 *j* + 24 to 312 + 25 *j*
     - Jet seed *j*, *j* = 0 to 7

.. list-table:: Vertex slot (70 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 7:0
     - z bin
     - 0 to 255, bin centre at (16 * bin + 8 - 2048) * 1.17 mm / 16
   * - 17:8
     - Track count
     - unsigned
   * - 35:18
     - Scalar pT
     - unsigned, 0.25 GeV, saturating at 2^18 - 1
   * - 52:36
     - Missing px
     - signed, 1/16 GeV, clamped to -65,536 to 65,535
   * - 69:53
     - Missing py
     - signed, 1/16 GeV, clamped to -65,536 to 65,535

.. list-table:: Jet seed (25 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 4:0
     - phi bin
     - 0 to 31
   * - 8:5
     - eta bin
     - 0 to 15
   * - 24:9
     - Cell pT
     - unsigned, 0.25 GeV, clamped to 65,535

Slot 0 is the primary vertex, and the slots follow in falling order of the
peak key. Seeds follow in falling order of cell pT. Unused slots and seeds
are zero, and a real seed always has a nonzero pT. The saturation flags
describe only the event of their record. There is no sticky flag in the
registers.

A seed is reported only when its cell pT field is at least ``JET_SEED_MIN``.
The eight seeds of the event are chosen as before, and each of them whose
pT is below the threshold reads zero in all 25 bits. The seeds are in
falling order of pT, so the reported seeds come first and the slots after
them are zero, as unused slots are. The header does not change. Bit 21 is
set by a clamped seed as before, and a clamped seed reads 65,535, which
passes any threshold. With ``JET_SEED_MIN`` at 0 each record is the same as
without the threshold.

Registers
---------

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``, and
address bits 1:0 are ignored. Bits that a register does not list read as
zero and are not written. The RW registers are reset by ``axi_rst_n`` to the
values given here and keep their values through a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 30 30

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - 31:0 identifier
     - 0x56540001
   * - 0x004
     - ``STATUS``
     - RO
     - 0 core ready, 1 busy, 31:16 record count
     - 0x00000000 in a core reset
   * - 0x008
     - ``CONFIG``
     - RO
     - 2:0 ``NUM_VERTICES``
     - 4
   * - 0x010
     - ``CUT_CHI2``
     - RW
     - 7:0 ``chi2_rphi`` maximum, 15:8 ``chi2_rz`` maximum
     - 0x00001E3C (60 and 30)
   * - 0x014
     - ``CUT_STUBS``
     - RW
     - 2:0 ``stub_count`` minimum
     - 4
   * - 0x018
     - ``CUT_PT``
     - RW
     - 15:0 ``pt`` minimum, 1/32 GeV
     - 64 (2 GeV)
   * - 0x024
     - ``JET_SEED_MIN``
     - RW
     - 7:0 minimum cell pT of a reported jet seed, 0.25 GeV
     - 0
   * - 0x040 + 4 *k*
     - ``WINDOW[k]``, *k* = 0 to 15
     - RW
     - 7:0 residual window, z0 units
     - 4 + 3 *k*
   * - 0x080 + 4 *k*
     - ``ETA_EDGE[k]``, *k* = 0 to 14
     - RW
     - 15:0 edge in ``tanl`` units, signed
     - table below
   * - 0x100 + 4 *a*
     - ``COS[a]``, *a* = 0 to 63
     - RW
     - 11:0 quarter-wave cosine, 2^-12
     - table below

Every other address is unlisted, including 0x00C, 0x01C, 0x020, 0x028 to
0x03C, 0x0BC and 0x200 to 0xFFC. ``JET_SEED_MIN`` is new in release 1.2.
Release 1.1 has no such register and answers 0x024 as an unlisted address.

``STATUS`` is built in the core and read on the ``axi_clk`` edge that raises
``rvalid``:

* Bit 0 is 1 once the core is out of reset and its memories are cleared. It
  rises on the same edge as ``lane*_ready`` after a core reset.
* Bit 1 (busy) is 1 while a beat of an event has been taken and that event's
  record has not been fully sent. It rises on the second ``clk`` edge after
  the edge that takes the first beat of an event, and falls on the third
  ``clk`` edge after the edge that takes beat 3 of the last record, if no
  beat of a later event has been taken by then.
* Bits 31:16 count the records fully sent since the core reset, wrapping at
  2^16. The count steps on the first ``clk`` edge after the edge that takes
  beat 3.

Reset values of ``ETA_EDGE[0..14]``, equal to floor(4096 sinh(-2.1 + 0.3 *k*) + 0.5):
-16474, -12051, -8722, -6183, -4205, -2608, -1247, 0, 1247, 2608, 4205,
6183, 8722, 12051, 16474.

Reset values of ``COS[0..63]``, equal to min(4095, floor(4096 cos((*a* + 0.5) π / 128) + 0.5)):

4095, 4093, 4088, 4081, 4071, 4059, 4044, 4027,
4007, 3985, 3961, 3934, 3905, 3873, 3839, 3803,
3765, 3724, 3681, 3636, 3588, 3539, 3487, 3433,
3378, 3320, 3260, 3198, 3134, 3068, 3001, 2932,
2861, 2788, 2713, 2637, 2559, 2480, 2399, 2317,
2234, 2149, 2062, 1975, 1886, 1797, 1706, 1614,
1521, 1427, 1332, 1237, 1141, 1044, 946, 848,
750, 651, 551, 451, 351, 251, 151, 50.

Responses and timing
^^^^^^^^^^^^^^^^^^^^

A read of a listed address returns OKAY. A write to a RW register returns
OKAY and changes only the bytes whose ``wstrb`` bit is set, so a write with
``wstrb[1:0]`` at 0 changes nothing. A read of an unlisted address returns
SLVERR with zero data. A write to a RO register or to an unlisted address
returns SLVERR and changes nothing.

The slave holds one write and one read at a time, and the two run
independently. ``awready``, ``wready`` and ``arready`` are 1 while the slave
is idle. The address and data of a write can arrive in either order or
together, and each ready falls on the edge that takes its channel. The write
takes effect on the first ``axi_clk`` edge after both are held, which is
also the edge that raises ``bvalid``. ``awready`` and ``wready`` rise again
on the edge that takes the response. A read samples its register on the
first ``axi_clk`` edge after the address is taken, which raises ``rvalid``,
and ``arready`` rises again on the edge that takes the response.

.. list-table:: Shortest sequence, in ``axi_clk`` edges
   :header-rows: 1

   * - Edge
     - Write
     - Read
   * - E
     - AW and W taken
     - AR taken
   * - E + 1
     - register written, ``bvalid`` rises
     - register sampled, ``rvalid`` rises
   * - E + 2
     - B taken, ``awready`` and ``wready`` rise
     - R taken, ``arready`` rises
   * - E + 3
     - next AW and W can be taken
     - next AR can be taken

The core sees a written value from the first ``clk`` edge after the write
edge.

Configuration and events
^^^^^^^^^^^^^^^^^^^^^^^^

The core reads the registers directly, with no copy per event. The quality
cuts and the eta edges are applied to a beat on the edge at which it enters
the lane pipeline. That is the edge after the one that took it, or later if
the beat waited in the lane's two-entry input buffer. ``WINDOW`` and ``COS``
are read for each track pair while the event is associated, which begins
after the peak scan, at the earliest 74 cycles after the event end, and can
be later while earlier events are still in the block. ``JET_SEED_MIN`` is
read on the ``clk`` edge that forms the event's record, once its jet search
has finished and the record register is free. That edge comes before the
record's first beat appears on ``rec_data``. It can come long after the jet
search while an earlier record waits for ``rec_ready``, because the record
register holds one record at a time.

The record of an event is therefore defined when no write completes between
the edge that takes its first beat and the end of its association, and no
write of ``JET_SEED_MIN`` completes between that first edge and the edge on
which the first beat of its record appears on ``rec_data``. The simple way
to meet this is to write only while ``STATUS`` bit 1 reads 0 and no beat is
offered. A write inside that interval gives each beat or track pair either
the old or the new value of each field, and which one is not specified. The
threshold is read once for a record, so all eight seed slots of one record
use the same value. A write of ``JET_SEED_MIN`` that completes before the
edge that takes the event's first beat applies to the event.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write and read of one register, ``bvalid`` and ``rvalid`` rising on the same edge
     - The read returns the value from before the write.
   * - Write and read of one register on different edges
     - The read returns the value in force on the edge that raises its ``rvalid``.
   * - Read and write of different registers at once
     - Independent, and both complete as if alone.
   * - AW and W offered in different cycles
     - The write waits for both, and their order is free.
   * - A second AW or W while a write is open
     - Not taken until the open write's response has been taken.
   * - A configuration write while an event is in the block
     - See section "Configuration and events".
   * - A write of ``JET_SEED_MIN`` while an event is in the block
     - Each event whose record has not begun on ``rec_data`` gets the old or the new value, the same in all eight slots, and which one is not specified. Events whose first beat is taken after the write use the new value.
   * - A write of ``JET_SEED_MIN`` while records wait for ``rec_ready``
     - The record on the port keeps its seeds. The record of each later event forms only after the record before it has left, so the point at which the threshold is read moves later, and a write that completes meanwhile can still reach those events. Each of them gets the old or the new value, the same in all its slots.
   * - A read of a cut or table while an event uses it
     - Returns the register's value and has no effect on the event.
   * - A write during a core reset
     - Taken and answered normally. The core uses the new value once it is out of reset.
   * - A write of ``JET_SEED_MIN`` during a core reset
     - Taken and answered with OKAY, because the register is in the ``axi_clk`` domain. The value is kept through the reset, and the records of the events taken after the reset use it. The events discarded by the reset have no record.
   * - An AXI request during a register reset
     - Not taken. Offer it again once the readies have risen.
   * - A register reset alone while an event is in the block
     - ``JET_SEED_MIN`` returns to 0 on edge 3, as every RW register does. Each event whose record has not begun on ``rec_data`` gets the old value or 0, the same in all eight slots, and which one is not specified. Events whose first beat is taken after edge 3 use 0. The AXI port takes no request to 0x024 or any other address until its readies rise.
   * - A read or write of ``JET_SEED_MIN`` in the first cycle after a register reset
     - Taken on ``axi_clk`` edge 4 of the release at the earliest. A read returns 0 with OKAY. A write with ``wstrb[0]`` at 1 sets bits 7:0 and returns OKAY, and the threshold applies as for any other write.
   * - A read or write of ``JET_SEED_MIN`` in the first cycle after a core reset
     - The AXI port stays open through a core reset, so the access completes as in normal operation. A read returns the value kept through the reset, and a write applies to every event taken after the memory clear.
   * - Last beats of both lanes on one edge
     - The admission is common to both lanes, so both are taken on that edge unless one lane is held for another reason. The event ends on that edge.
   * - Last beats of the lanes on different edges
     - The event ends on the edge that takes the later one. Meanwhile the earlier lane can take two beats of the next event, which count against its lead.
   * - Ordinary beats on one lane while the other offers a refused last beat
     - The ordinary beats are taken, within the lead of 8 beats.
   * - A beat offered while ``lane*_ready`` is 0
     - Not taken. The finder holds it.
   * - ``rec_ready`` at 0 while later events end
     - The beat on the port holds, and later events are processed behind it. At most four events past the last record sent are held in the block (the one on the port and three behind it) while the port shows beat 0, 1 or 2 of that record, and five once it shows beat 3, because the record register is free from then on. The last beat of any further event is refused, so no record is lost. Once the port moves again, a last beat also waits until the association of the event before has run for 168 cycles or has finished.
   * - Two tracks of one lane in one histogram or map word on consecutive cycles
     - Forwarded inside the block, with the same result as tracks in separate words.

Resets
------

Both resets are asynchronous at their pins and pass through two-stage
synchronizers in their own clock domain, and both clocks must run during
reset. Below, edge *n* of a reset is the *n*-th rising edge of the domain's
clock that samples the pin at its new value. A pin change that misses the
first stage's setup is seen one edge later.

A domain enters reset after its edge 2. A transfer can still complete on
edge 2 itself, and from then on every port of the domain is closed. The
domain's registers clear on edge 3. After the pin rises, the domain leaves
reset after edge 2, and its ports reopen as the table gives. No port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset (``rst_n``) alone
     - Register reset (``axi_rst_n``) alone
   * - ``lane*_ready``
     - 0 during reset. Rises after ``clk`` edge 132 of the release, once the two-port memories have been written to zero, so the first beat can be taken on edge 133.
     - Unchanged. The lanes go on.
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - ``rec_valid`` falls after edge 2 and a record in the middle of its beats is not finished. Every event in the block and every record not fully sent is discarded, with any beat taken up to edge 2.
     - Unchanged. Records go on.
   * - ``awready``, ``wready``, ``arready``
     - Unchanged. The AXI port works on.
     - 0 during reset. Rise after ``axi_clk`` edge 3 of the release, so a request can be taken on edge 4.
   * - ``bvalid``, ``rvalid``
     - Unchanged.
     - Fall after edge 2. Any request or response in progress is dropped. A write whose ``bvalid`` had already risen has taken effect.
   * - Register contents
     - Kept.
     - Every RW register returns to its reset value on edge 3.
   * - ``STATUS``
     - Reads 0x00000000 from edge 3 until bit 0 rises. The event number and the record count restart at 0.
     - Unchanged.
   * - Events in the core
     - Discarded.
     - Go on. From edge 3 the core uses the reset values, so an event in the block then has a record of mixed configuration, which is still sent.

Scan
----

With ``scan_en`` at 1 both clocks run at 5 ns, every flip-flop of the block
shifts on one of 40 chains from ``scan_in[i]`` to ``scan_out[i]``, and every
clock gate is open. Each scan flip-flop drives the next from its inverted
output, so a bit that passes a chain of odd length arrives inverted. Chain
order, length and inversion come with the hand-off views. In functional
mode ``scan_en`` must be held at 0, and the block then ignores ``scan_in``.
The integration notes give the shift timing.

The 1.2 GHz derivative (release 2.0)
------------------------------------

The derivative runs ``clk`` at 833 ps and ``axi_clk`` at 1666 ps, with
release 1.2's function. Everything in this description holds for it but
the lane handshake, which changes for the finder by one gate. Each lane has
one more output.

.. list-table::
   :header-rows: 1
   :widths: 20 5 6 9 22 38

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Use
   * - ``lane0_ready``, ``lane1_ready``
     - out
     - 1
     - clk
     - 0
     - The lane takes an ordinary beat on this edge. Does not depend on ``lane*_last``
   * - ``lane0_last_ready``, ``lane1_last_ready``
     - out
     - 1
     - clk
     - 0
     - The lane also takes a beat with ``lane*_last`` at 1 on this edge

Both outputs of a lane are flip-flops, each through one gate with the
synchronized core reset, so no input of the block reaches them in the same
cycle. That reset also clears the registers behind them, so the ports close
on the same edge as those registers. A beat transfers on a rising edge of ``clk`` at
which ``lane*_valid`` and ``lane*_ready`` are 1 and, when ``lane*_last`` is
1, ``lane*_last_ready`` is 1 too. Otherwise you hold the beat, as before.
With release 1.2, ``lane*_ready`` was this whole condition, formed inside
from ``lane*_last``. A finder built for release 1.2 therefore needs one
AND-OR gate in its handshake, and it may now derive ``lane*_last`` from
``lane*_ready``.

``lane*_last_ready`` is the admission of section "Events on the lanes". It
is 1 at exactly the even-numbered edges at which the admission holds, so
the even-edge condition needs no logic in the finder. A lane's 256th beat ends its part of the event with or
without ``last``. Where the admission does not hold, the lane lowers
``lane*_ready`` for that beat, so a 256th beat is held by ``lane*_ready``
alone. Ordinary beats are held by ``lane*_ready`` under the rules of
section "Events on the lanes".

Both outputs are 0 from the first cycle of a core reset, the cycle after
edge 2, through the reset and the memory clear after it, as ``lane*_ready``
is in section "Resets". ``lane*_ready`` rises after ``clk`` edge 132 of the
release. ``lane*_last_ready`` is first 1 at the first even edge after edge
132 of the release at which the admission holds. The register reset alone
leaves both unchanged.

Both outputs have the lanes' output budget of 376 ps, and ``lane*_last`` the
lanes' input budget of 376 ps, as the other lane pins. The pins of
``lane0_last_ready`` and ``lane1_last_ready`` stand on the west edge beside
their lane's ``ready``.
