Vertexer interface
==================

The vertexer takes tracks from the track finder on two lanes, returns one
record per event to the trigger output formatter, and is configured over
AXI4-Lite. This page gives everything that can be seen at the ports and in
the registers. The processing rules that turn tracks into a record are in the
specification, section "Processing".

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 1882 ps, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - clk
     - A beat is offered
   * - ``lane0_last``, ``lane1_last``
     - in
     - 1
     - clk
     - The beat is the lane's last of the event
   * - ``lane0_data``, ``lane1_data``
     - in
     - 96
     - clk
     - Track word
   * - ``lane0_ready``, ``lane1_ready``
     - out
     - 1
     - clk
     - The block takes the beat
   * - ``rec_valid``
     - out
     - 1
     - clk
     - A record beat is offered
   * - ``rec_last``
     - out
     - 1
     - clk
     - Beat 3 of the record
   * - ``rec_data``
     - out
     - 128
     - clk
     - Record beat
   * - ``rec_ready``
     - in
     - 1
     - clk
     - The formatter takes the beat
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     -
     - Scan chain outputs, inserted with the chains

Every transfer is a valid/ready handshake that completes on a rising edge of
its clock with both signals high. ``lane*_data``, ``lane*_valid``,
``lane*_last``, ``rec_*`` outputs and every AXI signal but ``bready`` and
``rready`` are registered at the boundary. The handshake outputs
(``rec_valid``, ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid``) then pass one gate with the synchronized reset of their domain,
so that they close in the first cycle of a reset.

``lane*_ready`` is the one output with a combinational input. It is formed
in a single gate from two registered permissions and ``lane*_last``, so a
lane can refuse a last beat while it still takes ordinary beats. The finder
must not derive ``lane*_last`` from ``lane*_ready``. Once the finder offers a
beat it holds the beat, valid and last until the beat is taken.

``rec_ready`` drives the load enable of the record output stage directly.
``rec_valid`` and the beat never change until the beat is taken.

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

An event is one run of beats on each lane, ended by a beat with ``last``
set. A lane carries 1 to 256 beats of an event. A lane with no track in an
event sends one null beat with ``last``. If a lane's 256th beat of an event
does not carry ``last``, the block ends that lane's part of the event there,
as if ``last`` were set. The two lanes of an event are independent: either
may run ahead of the other, and the event ends with the later of its two
last beats.

Beat *i* of lane 0 and beat *i* of lane 1 form track pair *i* of the event.
Only the order of beats within a lane matters to the result.

The block lowers ``lane*_ready`` in these cases:

* for 128 ``clk`` cycles after a core reset ends, while the histogram and
  jet-map memories are cleared, and during the core reset;
* while the lane has run 8 beats ahead of the other lane in the event;
* while both copies of the histogram or the track buffer that the event
  needs are still held by earlier events;
* on a last beat only, until the last beat may be accepted: at least 136
  ``clk`` cycles after the previous event ended, and with every copy that
  the event will need free.

With ``rec_ready`` held high, every record ends at most 520 ``clk`` cycles
after its event ended (the edge that took the later last beat), and events
of 512 tracks are taken at one every 340 cycles or faster.

Record
------

One record of 512 bits leaves for each event, in the order of the events, as
four beats on ``rec_data``. Beat *b* carries record bits 128 *b* + 127 to
128 *b*, and ``rec_last`` is set on beat 3.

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

Slot 0 is the primary vertex, and slots follow in falling order of the peak
key. Seeds follow in falling order of cell pT. Unused slots and seeds are
zero. A real seed always has a nonzero pT.

Registers
---------

Byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Address bits 1:0 are
ignored. Bits that a register does not list read as zero and are not
written. The table and cut registers are reset by ``axi_rst_n`` to the
values given here, and never by ``rst_n``.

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
     - see below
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

``STATUS`` bit 0 is 1 once the core is out of reset and its memories are
cleared. Bit 1 is 1 from the first beat that the block takes of an event
until the last beat of the event's record has been taken, and whenever a
record is waiting on the port. Bits 31:16 count the records fully sent since
the core reset, wrapping at 2^16.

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

Responses
^^^^^^^^^

A read of a listed address returns OKAY. A write to a RW register returns
OKAY and changes only the bytes whose ``wstrb`` bit is set. A read of an
address that is not listed returns SLVERR with zero data. A write to a RO
register or to an address that is not listed returns SLVERR and changes
nothing.

The slave holds one write and one read at a time. ``awready`` and ``wready``
are independent, so the address and the data of a write can arrive in either
order or together. Once both are held, the write takes effect on the edge
that raises ``bvalid``. Neither ``awready`` nor ``wready`` rises again until
the response has been taken. A read samples its register on the edge that
raises ``rvalid``, and ``arready`` stays low until the response has been
taken. ``bvalid``, ``bresp``, ``rvalid``, ``rdata`` and ``rresp`` hold until
their handshake.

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
     - The read returns the value written if its ``rvalid`` rises after the write's ``bvalid``, else the old value.
   * - AW and W offered in different cycles
     - The write waits for both. Their order is free.
   * - A configuration write while an event is in the block
     - Each track of that event uses either the old or the new value of each field, and which is free. Change the cuts and tables only while ``STATUS`` bit 1 is 0 to get a defined record.
   * - A read and a write of one memory word in one cycle inside the block
     - Never used. The histogram and jet-map updates forward whole words, so a track that follows another into the same word sees its update.
   * - Last beats of both lanes in one cycle
     - Both are taken or refused alike. The event ends on that edge.
   * - A beat offered while ``lane*_ready`` is low
     - Not taken. The finder holds it.
   * - ``rec_ready`` low
     - The beat on the port holds. Later records wait inside the block, and the lanes stall once they are full, so no record is lost.

Resets
------

Both resets are asynchronous at their pins and pass through two-stage
synchronizers in their own clock domain. The logic sees a reset from the
second rising edge of its clock after the pin falls, and leaves it on the
second edge after the pin rises. The clock must run during reset.

A core reset (``rst_n``) alone discards every event in the block and any
record not fully sent. ``rec_valid`` falls with the reset, and a record that
was in the middle of its beats is not finished. ``lane*_ready`` is low during
the reset and for the 128 cycles after it in which the two-port memories are
written to zero. The event number restarts at 0 and the record count at 0.
The registers keep their values, and the AXI port works on as before, so a
read of ``STATUS`` during a core reset returns 0 in bit 0.

A register reset (``axi_rst_n``) alone returns every RW register to its reset
value and drops any AXI request or response that was in progress.
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low during
the reset. The core goes on with the reset values from the edge that applied
the reset, so an event in the block at that moment has an undefined record,
but its record is still sent.

No port takes a transfer while the logic behind it is in reset. A request
offered in the first cycle after a reset ends is taken normally: the first
lane beat after a core reset waits for the memory clear, and the first AXI
request after a register reset is taken once ``awready``, ``wready`` or
``arready`` rises, at most two ``axi_clk`` edges after the reset ends.

Scan
----

With ``scan_en`` at 1, every flip-flop of the block is on one of 40 scan
chains from ``scan_in[i]`` to ``scan_out[i]``, and both clocks run at 5 ns.
The chains invert, since the scan flip-flop has only an inverted output, so
an even number of inversions along a chain is not guaranteed: shift patterns
are computed from the chain order that the layout reports. In functional
mode ``scan_en`` must be held at 0 and ``scan_in`` is not read.
