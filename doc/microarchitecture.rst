Vertexer microarchitecture
==========================

The block is flat, so ``vertexer`` is its only sign-off level and no timing
crosses a hierarchy boundary. Its units follow the data from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
     - Memories
   * - ``vtx_lane_in``
     - ``u_lane_in_l0``, ``u_lane_in_l1``
     - Boundary register, two-entry skid buffer, quality cuts, weight, derived fields, 64-bit field
     -
   * - ``vtx_hist_fill``
     - ``u_hist_fill_l0``, ``u_hist_fill_l1``
     - Read-modify-write of the lane's histogram copy, saturating add, word forwarding
     - ``u_hist_l{0,1}_{a,b}``
   * - ``vtx_track_store``
     - ``u_track_store``
     - Skew buffers of 8 fields, word writer, read port for the association
     - ``u_trkbuf_{a,b}``
   * - ``vtx_peak_scan``
     - ``u_peak_scan``
     - Reads and clears both lanes' histogram copies, window sums, peak test, four highest keys
     -
   * - ``vtx_assoc``
     - ``u_assoc``
     - One track pair a cycle, residual windows, components, per-vertex sums, jet-map updates
     -
   * - ``vtx_jet_fill``
     - ``u_jet_fill_l0``, ``u_jet_fill_l1``
     - Read-modify-write of the lane's map copy, saturating add, word forwarding
     - ``u_jetmap_l{0,1}_{a,b}``
   * - ``vtx_jet_search``
     - ``u_jet_search``
     - Reads and clears both lanes' map copies, row buffers with phi wrap, seed test, eight highest
     -
   * - ``vtx_record``
     - ``u_record``
     - Vertex results per copy, record register, four beats
     -
   * - ``vtx_event_ctrl``
     - ``u_event_ctrl``
     - Event sequence, copy ownership, admission of last beats, memory clear, starts of each unit
     -
   * - ``vtx_axi_regs``
     - ``u_axi_regs``
     - AXI4-Lite slave and register file in the ``axi_clk`` domain
     -

Wrappers hide the kit's cells and macros: ``vtx_sram_2p_64x64``,
``vtx_sram_2p_128x64``, ``vtx_sram_1p_256x128``, ``vtx_clock_gate`` and
``vtx_sync``.

Conventions
-----------

Every unit has ``clk``, ``rst`` (active high, synchronous, from the core
reset synchronizer) and ``scan_en`` (the test enable of its clock gates).
A memory read issued with ``rd_en`` on one edge returns ``rd_data`` in the
following cycle. A pulse lasts one cycle. A copy select is 0 for copy a and
1 for copy b. Results marked "held" stay valid from ``done`` until the next
``start``.

Stored field
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid (the beat passed the cuts)
   * - 12:1
     - ``z0``
   * - 21:13
     - weight
   * - 33:22
     - ``phi0``
   * - 37:34
     - window index
   * - 41:38
     - eta bin
   * - 46:42
     - phi bin
   * - 63:47
     - zero

A word of a track buffer holds one pair of beats, the beat of lane 0 in bits
63:0 and the beat of lane 1 with the same arrival index in bits 127:64. A
pair is stored only when either half passed the cuts, or when it holds the
later of the two lanes' last beats, so every event keeps at least one word.
The stored pairs keep their arrival order from address 0.

Memory words
^^^^^^^^^^^^

A histogram word *w* (0 to 63) holds bins 4 *w* to 4 *w* + 3, bin 4 *w* + *k*
in bits 16 *k* + 15 to 16 *k*. A map word holds four eta cells of one phi
row: address {phi bin, eta bin bits 3:2}, cell eta bits 1:0 = *k* in bits
16 *k* + 15 to 16 *k*.

Unit interfaces
---------------

``vtx_hist_fill`` (parameter ``LANE``) and ``vtx_jet_fill`` (parameter
``LANE``) have the same shape. The jet fill has 7-bit addresses and takes
``upd_phi`` and ``upd_eta`` in place of ``upd_bin``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``upd_valid``
     - in
     - An update, at most one a cycle
   * - ``upd_bin[7:0]`` (hist) or ``upd_phi[4:0]``, ``upd_eta[3:0]`` (jet)
     - in
     - Bin or cell
   * - ``upd_weight[8:0]``
     - in
     - Weight to add
   * - ``upd_sel``
     - in
     - Copy that updates go to. Changes only while ``fill_idle`` is 1
   * - ``fill_idle``
     - out
     - No update is in the pipeline and every write is done
   * - ``sat[1:0]``
     - out
     - Per copy, an add saturated since the flag was last cleared
   * - ``sat_clear[1:0]``
     - in
     - Pulse, clears the flag of that copy
   * - ``scan_sel``
     - in
     - Copy that the scan or search reads and clears
   * - ``scan_rd_en``, ``scan_rd_addr``
     - in
     - Read of the scanned copy
   * - ``scan_rd_data[63:0]``
     - out
     - Data of that read, in the following cycle
   * - ``scan_wr_en``, ``scan_wr_addr``
     - in
     - Write of zero to the scanned copy
   * - ``row_write[1:0]``, ``row_phi[4:0]`` (jet)
     - out
     - Per copy, a fill write in this cycle, and its phi row
   * - ``mem_clear``
     - in
     - Level: write zero to both copies at ``clear_addr``
   * - ``clear_addr[6:0]``
     - in
     - Address of the clear (the histogram uses bits 5:0)

The event controller never lets the fill and the scan use one copy at once.
A scan never reads and writes one address in the same cycle.

The histogram fill keeps an occupancy flag for each group of four words of
each copy. A fill write to a group whose flag is clear sets the flag, and
the scan reads a word only while its group's flag is set. A word that is not
read returns zero on ``scan_rd_data`` and takes no clear write, because it
already holds zero. All flags of the copy are cleared as the scan reads word
63, since the scan reads each word once. Core reset sets every flag, so the
first scan of each copy after a reset reads and clears every word whatever
the memories held before.

``vtx_peak_scan`` (parameter ``NUM_VERTICES``) drives the scan ports of both
histogram fills.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``start``, ``sel``
     - in
     - Pulse to scan copy ``sel``, which holds until ``done``
   * - ``rd_en_l0``, ``rd_en_l1``
     - out
     - To ``scan_rd_en`` of each fill, a register for each so that the fills' clock gates have enables of their own
   * - ``rd_addr[5:0]``, ``wr_en``, ``wr_addr[5:0]``
     - out
     - To ``scan_rd_addr`` and ``scan_wr_*`` of both fills
   * - ``rd_data_l0[63:0]``, ``rd_data_l1[63:0]``
     - in
     - The fills' ``scan_rd_data``
   * - ``done``
     - out
     - Pulse, every word has been read and cleared
   * - ``vtx_count[2:0]``
     - out
     - Held
   * - ``vtx_bins[31:0]``
     - out
     - Held, slot *k* in bits 8 *k* + 7 to 8 *k*, zero where unused

``vtx_jet_search`` has the same ports with 7-bit addresses, takes both jet
fills' ``row_write`` and ``row_phi`` with the suffix ``_l0`` or ``_l1``, and
returns ``seeds[199:0]`` (held, seed *j* in bits 25 *j* + 24 to 25 *j*, in the record's
format) and ``seed_sat`` (held, a seed's pT was clamped).

``vtx_assoc`` (parameter ``NUM_VERTICES``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``start``
     - in
     - Pulse. The inputs below hold until ``done``
   * - ``pair_count[8:0]``
     - in
     - Number of beat pairs of the event, 1 to 256, which sets the duration
   * - ``stored_count[8:0]``
     - in
     - Number of stored words of the event, 1 to ``pair_count``, which are read
   * - ``vtx_count[2:0]``, ``vtx_bins[31:0]``
     - in
     - From the peak scan
   * - ``tb_rd_en``, ``tb_rd_addr[7:0]``
     - out
     - Read of the event's track buffer copy
   * - ``tb_rd_data[127:0]``
     - in
     - Data of that read, in the following cycle
   * - ``cfg_window[127:0]``, ``cfg_cos[767:0]``
     - in
     - ``WINDOW[k]`` in bits 8 *k* + 7 to 8 *k*, ``COS[a]`` in bits 12 *a* + 11 to 12 *a*
   * - ``jf_valid_l0``, ``jf_phi_l0[4:0]``, ``jf_eta_l0[3:0]``, ``jf_weight_l0[8:0]``
     - out
     - Update to lane 0's jet fill for a track of vertex slot 0, and the same for lane 1
   * - ``done``
     - out
     - Pulse, every sum is final and every jet-map update has been issued
   * - ``vtx_slots[279:0]``
     - out
     - Held, slot *k* in bits 70 *k* + 69 to 70 *k*, in the record's format, zero where unused
   * - ``sum_sat``
     - out
     - Held, a missing px or py was clamped

``vtx_axi_regs`` (parameter ``NUM_VERTICES``) runs on ``axi_clk`` with its own
``axi_rst``. It drives ``cfg_chi2_rphi_max[7:0]``, ``cfg_chi2_rz_max[7:0]``,
``cfg_stub_min[2:0]``, ``cfg_pt_min[15:0]``, ``cfg_window[127:0]``,
``cfg_eta_edges[239:0]`` (``ETA_EDGE[k]`` in bits 16 *k* + 15 to 16 *k*),
``cfg_cos[767:0]`` and ``cfg_seed_min[7:0]`` straight from its registers, and reads
``status_core_ready``, ``status_busy`` and ``status_record_count[15:0]``.

``vtx_lane_in`` takes the lane port of the interface description
(``lane_valid``, ``lane_last``, ``lane_data[95:0]``, ``lane_ready``) and the
cut and eta-edge configuration.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``lane_enable``
     - in
     - Level, the lane may raise ``lane_ready``. Low until the memory clear is over
   * - ``last_permit``
     - in
     - The lane may take a last or 256th beat in the next cycle. The lane registers it as the second term of ``lane_ready``
   * - ``lead_permit``
     - in
     - The lane may raise ``lane_ready`` in the next cycle without running more than 8 beats ahead of the other lane
   * - ``port_ready``
     - out
     - The registered first term of ``lane_ready``
   * - ``beat_taken``, ``last_taken``
     - out
     - The beat in the boundary register was taken, and it ends the lane's part of an event
   * - ``open``
     - in
     - Pulse, pass the beats of the next event downstream
   * - ``drained``
     - out
     - The lane has issued its last beat of the event, and its pipeline is empty
   * - ``space``
     - in
     - The lane may issue a beat in this cycle
   * - ``issue``, ``issue_last``
     - out
     - A beat enters the lane pipeline, and it is the lane's last of the event
   * - ``field_valid``, ``field_last``, ``field[63:0]``
     - out
     - Stored field of every issued beat, two cycles after ``issue``
   * - ``upd_valid``, ``upd_bin[7:0]``, ``upd_weight[8:0]``
     - out
     - Update of the lane's histogram fill, for passing beats only

``vtx_track_store`` takes ``field_valid``, ``field_last`` and ``field`` of
each lane with the suffix ``_l0`` or ``_l1``, and serves the association's
``tb_rd_en``, ``tb_rd_addr[7:0]`` and ``tb_rd_data[127:0]``. Each lane's
skew buffer keeps the valid and last marks of every field in one ring of 8,
and bits 46:1 of valid fields only in a second ring of 8 with its own
pointers, so that a null or failed beat moves only the marks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``issue_l0``, ``issue_last_l0``, ``issue_l1``, ``issue_last_l1``
     - in
     - The lanes' ``issue`` and ``issue_last``
   * - ``space_l0``, ``space_l1``
     - out
     - Registered. Low while the lane is 8 beats ahead of the other lane and the other lane has not issued its last beat
   * - ``open``
     - in
     - Pulse, the next event's words start at address 0
   * - ``wr_sel``
     - in
     - Copy that words go to. Changes only with ``open``
   * - ``store_done``
     - out
     - Level, both lanes have ended and every word of the event is written
   * - ``rd_sel``
     - in
     - Copy that the association reads
   * - ``pair_count[8:0]``, ``stored_count[8:0]``
     - out
     - Beat pairs and stored words of the event held in copy ``rd_sel``

``vtx_record`` drives the record port of the interface description
(``rec_valid``, ``rec_last``, ``rec_data[127:0]``, ``rec_ready``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``bank_load[1:0]``
     - in
     - Pulse, capture ``vtx_slots``, ``sum_sat``, ``vtx_count`` and ``hist_sat`` into the bank of that parity
   * - ``vtx_slots[279:0]``, ``sum_sat``
     - in
     - From the association
   * - ``vtx_count[2:0]``, ``hist_sat``
     - in
     - From the event controller, held for the association
   * - ``form``
     - in
     - Pulse, form the record of the next bank in event order
   * - ``seeds[199:0]``, ``seed_sat``
     - in
     - From the jet search
   * - ``jet_sat``
     - in
     - A cell of either lane's map copy saturated
   * - ``seed_min[7:0]``
     - in
     - ``cfg_seed_min`` of the register file, read on the ``form`` edge
   * - ``record_free``
     - out
     - Registered, the record register can take the next record
   * - ``record_sent``
     - out
     - Pulse, one cycle after beat 3 was taken

``vtx_event_ctrl`` drives the lanes' ``lane_enable_l*``, ``last_permit_l*``,
``lead_permit_l*`` and ``open_l*`` and reads their ``port_ready_l*``,
``beat_taken_l*``, ``last_taken_l*`` and ``drained_l*``. Toward the fills it drives ``hist_sel_l*`` and
``jet_sel_l*`` (``upd_sel``), ``hist_sat_clear_l*`` and ``jet_sat_clear_l*``,
``hist_clear_l*`` and ``jet_clear_l*`` (``mem_clear``) and ``clear_addr``,
and it reads ``hist_idle_l*``, ``jet_idle_l*``, ``hist_sat_l*`` and
``jet_sat_l*``. The remaining ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``store_open``, ``store_wr_sel``, ``store_rd_sel``, ``store_done``
     - out, in
     - To ``open``, ``wr_sel``, ``rd_sel`` and from ``store_done`` of the track store
   * - ``peak_start``, ``peak_sel``, ``peak_done``, ``peak_vtx_count``, ``peak_vtx_bins``
     - out, in
     - The peak scan. ``peak_sel`` also drives ``scan_sel`` of both histogram fills
   * - ``assoc_start``, ``assoc_done``
     - out, in
     - The association
   * - ``cand_vtx_count[2:0]``, ``cand_vtx_bins[31:0]``, ``cand_hist_sat``
     - out
     - Candidate register, loaded from the peak scan as the association starts and held until it starts again
   * - ``search_start``, ``search_sel``, ``search_done``
     - out, in
     - The jet search. ``search_sel`` also drives ``scan_sel`` of both jet fills
   * - ``bank_load[1:0]``, ``form``, ``form_jet_sat``, ``record_free``, ``record_sent``
     - out, in
     - The record
   * - ``status_core_ready``, ``status_busy``, ``status_record_count[15:0]``
     - out
     - To the register file. Each level holds for at least two cycles

Wrappers
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``vtx_sram_2p_64x64``, ``vtx_sram_2p_128x64``
     - ``clk``, ``rst``, ``scan_en``, ``rd_en``, ``rd_addr``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr``, ``wr_data[63:0]``. Whole-word writes
   * - ``vtx_sram_1p_256x128``
     - ``clk``, ``rst``, ``scan_en``, ``en``, ``wr_en``, ``addr[7:0]``, ``wr_data[127:0]``, ``rd_data[127:0]``
   * - ``vtx_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``vtx_sync``
     - ``clk``, ``d``, ``q``: two flip-flops

Event controller
----------------

The event controller follows each event twice. At the lane port it decides
when a last beat may be taken. Behind the lanes it opens each event, starts
every unit on the event's copies in order and forms the record. Every start
and select is a register, so a start takes effect one cycle after its
conditions hold. The open of the next event is the one exception, which the
lanes and the track store take in the cycle in which it is decided. Events are counted modulo 8 at each step, which is enough
because no more than four events are ever in the block.

Admission of last beats
^^^^^^^^^^^^^^^^^^^^^^^

A lane's last beat, or its 256th beat of an event, is taken only in a cycle
in which the lane's registered permission is 1. The permission for the next
cycle is given when all of these hold:

* 134 cycles have passed since the edge that ended the previous event, so
  the beat is taken at least 136 cycles after it;
* the event's port count leads the count of finished jet searches by at
  most 1, so every copy that the event uses is free;
* the lane has not taken its last beat of the event, and the event is not
  ending in this cycle;
* the association of the event before has finished, or has started and
  paced 168 pairs (``assoc_aged``, set on the edge after the association
  paces pair 168 and cleared by the start decision, so that it stands 168
  cycles after that decision);
* the phase bit, which toggles every cycle, is 0.

In release 1.2 with ECO 2 the association condition reaches each lane as
``assoc_ready_l0`` and ``assoc_ready_l1``, formed from the counts and the
flag in the same cycle, and the lane adds it to ``last_permit`` where it
registers the permission and where its 256th beat needs one. ECO 2 leaves
the released cones of ``last_permit`` and ``lane_ready`` in place this way.

The boundary register shows a taken beat one cycle after its edge, so a
last beat taken on one edge cannot withdraw the permission for the next
cycle. The phase bit removes the permission in that cycle instead, so a
lane can take at most one last beat in two cycles. Both lanes see the same
phase, so last beats that both lanes offer in one cycle are permitted or
refused alike.
The lane applies the same permission to its ready when its next beat could
be the 256th.

Lead at the port
^^^^^^^^^^^^^^^^

No lane may hold more than 8 beats that wait for the other lane. While both
lanes are in one event, a lane's lead is its beat count minus the other
lane's. Once a lane has taken its last beat, its beats of the next event add
to whatever lead it kept in the event that has not ended. The controller
keeps the lead and the beats taken into the next event, and gives
``lead_permit`` for the next cycle when the lead, with the beat that the
lane may take in this cycle, is at most 7. A last beat that the
permission refuses does not count against the lead, so a last beat offered
at a lead of 7 is taken on the next edge that admits it. The derivative's
``port_ready`` leaves such a beat out of the count. In release 1.2 with ECO
2 ``port_ready`` is still the registered ready, and the lane keeps its
ready up for the refused beat itself (``ready_kept``), since a lane whose
ready is 1 is at most 7 ahead. The track store applies the same
limit of 8 to the beats that the lanes issue, which bounds its skew buffers.

Events behind the lanes
^^^^^^^^^^^^^^^^^^^^^^^

Each lane issues beats of one event at a time. After its last beat it holds
further beats in its skid buffer until the next event is opened, which lowers
``lane_ready`` once the skid buffer is full. The event is in when both lanes
are drained, both histogram fills are idle and the track store is done. The
table gives the condition of each step. Copy *n* mod 2 belongs to event *n*
in every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Starts when
   * - Open the next event (lanes, histogram ``upd_sel``, track store ``wr_sel``)
     - The current event is in and every association before it has finished
   * - Peak scan
     - An event is in that has not been scanned, the scan is idle and its last result has been taken
   * - Association (loads the candidate register, ``rd_sel`` and the jet fills' ``upd_sel``)
     - A peak result is waiting, the association is idle, the jet search of the event two before has finished and the record bank of the parity is free
   * - Jet map written
     - The association is done and both jet fills are idle one cycle later
   * - Jet search
     - A jet map is written and not searched, the search is idle and its last seeds have been taken
   * - Record formed
     - Seeds are waiting and the record register is free

The histogram saturation flags of the copy are taken as the peak scan ends
and cleared in the next cycle. The jet-map flags are taken and cleared the
same way as the jet search starts.

Memory clear and status
^^^^^^^^^^^^^^^^^^^^^^^

After each core reset the controller drives ``mem_clear`` for 128 cycles
with ``clear_addr`` counting from 0 to 127, and raises ``lane_enable`` in
the cycle after. ``status_core_ready`` follows one cycle later.
``status_busy`` is 1 while a beat of an unfinished event has been taken or
an ended event's record has not been sent. ``status_record_count`` counts the
records whose beat 3 has been taken.

Clock gating
------------

The clocks are gated at two levels, both through ``vtx_clock_gate`` with
``scan_en`` on the test enable, so that every register shifts in scan mode.
Each unit that waits for work has a unit gate (``u_gate_unit``, or
``u_gate_table`` in the register file), which stops the unit's whole
subtree. The fine gates of the unit's register groups stand behind it, so a
register that has both sees its clock only when both enables are 1.

A unit gate may stop the clock only in a cycle in which no register behind
it would change. Each pipeline unit therefore keeps a register
``unit_busy`` on the ungated clock, loaded with what the unit will hold in
the next cycle (a stage valid, a buffer fill, a word in flight). Its gate's
enable is the OR of ``rst``, that register and the one or two registers of
the unit's input that can bring new work (a start or a valid). Every term is
a register output of the unit itself or of the unit that feeds it, so the
enable has nearly the whole cycle to reach the gate's latch, and no enable
drives more than one unit's gate. The clock runs from the first cycle in
which work is seen until the pipeline behind it is empty. The record unit
and the register file decode their enables from their own registers, and
the event controller adds the lanes' taken beats, which are a few gates
from the lanes' registers.

.. list-table:: Unit gates
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Enable besides ``rst``
     - Left on the ungated clock
   * - ``vtx_lane_in``
     - A beat captured in the last cycle (``boundary_valid`` and ``ready_d``), a beat in the derive stage or the field stage, or a beat in the skid buffer that may issue. Beats that wait for the next event's open do not hold it
     - The boundary register behind its own gates, ``ready_q``, ``last_ok_q`` and their delayed copies, ``holding``
   * - ``vtx_hist_fill``
     - ``upd_valid``, an update in the merge or write stage, a scan read or the cycle after it, or ``sat_clear``
     - Nothing but ``unit_busy``
   * - ``vtx_jet_fill``
     - ``upd_valid``, or an update in the merge or write stage
     - The saturation flags and the scan select
   * - ``vtx_track_store``
     - ``field_valid`` of either lane, a field in a skew buffer, a word in flight, or ``open``, which is decided in the same cycle by the event controller, as for the skew gate
     - The lane skew at issue, behind its own gate on an issue of one lane alone, an ``issue_last_l*`` or ``open``, and each lane's track ring, behind its own gate on a valid field
   * - ``vtx_peak_scan``, ``vtx_jet_search``
     - ``start``, or a valid in any stage of the pipeline
     - Nothing but ``unit_busy``, and in the jet search the row flags behind a gate of their own per copy
   * - ``vtx_assoc``
     - ``start``, a stored word still to be read, or a valid in any stage of the pipeline
     - ``unit_busy``, the address behind ``u_gate_pace``, and the end count and ``done`` behind ``u_gate_tail``
   * - ``vtx_axi_regs`` (``u_gate_table``, on ``axi_clk``)
     - ``write_now``
     - The AXI channel registers
   * - ``vtx_record``
     - A bank load, ``form``, a full record register, a beat on the port or ``record_sent``
     - Nothing
   * - ``vtx_event_ctrl``
     - The enable of any of its register groups (table below)
     - The phase bit, which the admission of last beats needs to alternate on every edge, and ``gap`` behind its own gate

The association takes one cycle for each beat pair of the event, stored or
not, because a sparse event must not open the next event sooner. Its address steps through ``pair_count`` slots
behind ``u_gate_pace``, which runs from ``start`` to the last slot. A 3-bit
end count behind ``u_gate_tail`` then gives ``done`` 7 cycles after the last
slot. Reads are issued for the first
``stored_count`` slots only, and the datapath's unit gate closes once the
last stored word has left the pipeline.

The event controller's unit gate opens only in a cycle in which one of its
register groups can change. Each group sits behind a fine gate of its own
that opens only then, so the controller takes no clock while an event merely
waits or a unit behind it is busy:

.. list-table:: Event controller gates
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Enable besides ``rst``
   * - ``core_ready``, ``lane_enable_l*``, ``status_core_ready``
     - ``clearing``, or either ready flag still 0
   * - ``pending``, ``port_count``
     - A last beat taken on either lane
   * - ``gap`` (gate on ``clk``)
     - A last beat taken on either lane, or ``gap`` below 134
   * - Lead, beats of the next event, ``active``, ``next_active``
     - Beats taken out of step while the lead is off its limit of 15, a beat of the next event, the first beat of an event, or ``event_end``
   * - ``in_flag``, ``in_count``, the fill and store selects
     - ``in_detect`` or ``open_go``
   * - Peak scan start, count, select and flag clears
     - ``peak_go``, ``peak_start``, the scan's ``done``, ``assoc_go``, or a flag clear
   * - Association start, counts, selects and record banks
     - ``assoc_go``, ``assoc_start``, the association's ``done``, the end of its drain, a bank load, or ``form_go``
   * - Jet search start, counts, select and flag clears
     - ``search_go``, ``search_start``, the search's ``done``, ``form_go``, or a flag clear
   * - ``form``, ``form_count``
     - ``form`` or ``form_go``
   * - ``status_busy`` and its delayed copy
     - ``busy_next`` differs from the delayed copy, or the delayed copy from ``status_busy``

These enables are decoded from the controller's registers, the units'
``done`` registers and the lanes' taken beats in the same cycle, as the fine
gates elsewhere are. The gap counts on every edge for 134 cycles after each
event, so its gate hangs on ``clk`` to keep the unit clock still in that
time. Its upper six bits stand behind a second gate that opens only as the
lower two wrap or an event ends. The
register file's address and data registers load only in a cycle in which
their channel is ready and its valid is 1.

Each memory wrapper has one gate (``u_clock_gate``) in front of the
macro's clock pins, shared by both ports of a register file. Its enable is
the OR of ``rst`` and the wrapper's own access pins in the same cycle
(``rd_en`` or ``wr_en``, or ``en`` of the track buffers), so the macro sees
an edge exactly when it reads or writes. No term of the enable is registered
a cycle ahead, because such a gate would still be closed on the first edge
of the clear after a core reset and would leave word 0 uncleared. The gate
is therefore open for the whole reset and for every write of the clear. The
enable has the timing of the macro's enable pins, but it must
reach the gate before the memory clock, which the tree brings early for the
macros' hold. The macros' own power is not part of the standard-cell figure.

Isolation
---------

A null beat (``trk_valid`` = 0) is treated as a track that failed the cuts
by every enable, write and isolation control. Only its valid and last bits
travel through the lane and the track store. The other bits of a field
whose valid bit is 0 are not defined, because each register that holds
them loads only for a valid track and keeps the last one's otherwise.
Nothing reads them.

.. list-table:: Registers that load only for a valid track
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Load condition
   * - Lane boundary, bits 75:1
     - ``ready_q``, ``lane_valid`` and ``trk_valid`` at the pins
   * - Lane derive stage, track fields
     - The beat is issued and ``trk_valid`` is 1
   * - Lane field stage, bits 46:1
     - The beat passed the cuts
   * - Skew buffer track ring, bits 46:1
     - The field is written and its valid bit is 1
   * - Word register, bits 46:1 of each half
     - The word is written and the half's field is valid
   * - Association field stage, per lane
     - The word was read and the lane's valid bit is 1
   * - Association match stage, per lane
     - The track passed the cuts
   * - Multiplier operands, per lane
     - The track is associated to some vertex
   * - Vertex accumulators
     - A track of the lane is associated to this vertex
   * - Histogram and jet fill pipelines
     - An update of a passing track, or of a primary-vertex track

The peak scan takes 70 cycles from ``start`` to ``done`` whatever the
histogram holds, so a sparse event is never taken sooner than a full one.
Only its reads and register clocks follow the data. The sums of the current
word, the two bins kept from the word before, the current keys and the
previous keys each keep a flag that their value is zero, and a group whose
flag is 1 takes no clock for a zero value. A word is known to be empty from
its read data, which the fills return as zero for a word that they did not
read. The candidate keys and bins load only while the key window holds a
count, because no bin can be a peak otherwise. The zero flags are cleared
by reset. In the histogram fill, the word register of the previous write
loads only when an update follows the write, the only case in which the
word can be forwarded from it.

Jet map row flags
-----------------

The jet search keeps a flag for every phi row of each map copy, set when
a fill of either lane writes the row and cleared when the search clears
the row's last word (eta bits 3:2 = 3). A flag that is already set is not
written again. Core reset sets every flag, so the first search of each
copy after a reset reads and clears all 128 words, whatever the memory
clear left. The flags of a copy sit behind a gate of their own on ``clk``,
open only for a write or clear of that copy, because the fills write while
the search's unit clock is stopped.

The search still steps through all 128 words in scan order, so it takes
the same number of cycles for every event. It reads and clears the four
words of a row only when the row's flag is set, and it looks up the flag
of the next row while it steps past a row's last word. The word count runs
on for one word after the last, and the clear address and the cell stage's
word are taken from it, one and two words behind. The fills pass the
search's addresses to a copy only with the search's own read or write, so
the address pins hold while it steps past empty rows.

A word that was not read is taken as zero, because a memory's output
still holds the last word it read. Every window, line buffer and wrap register that it
passes therefore loads zero, exactly as from a read. Row 0 is read once
and kept for row 31, so its flag is cleared by its only read, and a row 0
left from the previous event never stays in the wrap register.

The cell stage and each of the five words of the window keep a flag that
their value is zero, and a zero word that would replace a zero word leaves
the value registers without a clock. These flags are cleared by reset, so
a flag is 1 only over a value that is zero. A zero word holds no candidate, so while the
new word and the whole window are zero, the zero flags and candidate bits
keep their clock stopped too. A group that leaves the window goes on to the
final stage and the seed pick only when it still holds a candidate, and the
groups left after the last word are handed on in the same way. Each half of
the seed list is clocked only when the higher candidate of a group enters
it, which the sorted list shows at the half's last slot.

Jet seed threshold
------------------

``vtx_record`` applies ``JET_SEED_MIN`` on the ``clk`` edge of ``form``,
which loads the record register and takes the event's seeds from the jet
search's kept list. Each of the eight slots has its own comparator and
pass bit, pass = (pT[15:8] != 0) | (pT[7:0] >= ``seed_min``), on the slot's
16-bit pT field, and the slot's 25 bits are ANDed with that bit on their
way into the record register (``seeds_kept``). All eight comparators read
the register on the same edge, so one record never mixes two thresholds.
The header and the vertex slots take no part.

``cfg_seed_min`` comes straight from the register file's flip-flops, with no
copy per event, like the rest of the configuration. The path from the
``axi_clk`` register to the record register is an ordinary synchronous path
of one ``clk`` period, as for the cuts and tables. The register's eight
flip-flops sit behind a byte gate of their own (``u_gate_seed_min``) on the
table clock, beside the other byte gates, enabled by ``axi_rst`` or
``write_now`` with a word match on 0x024 and ``wstrb[0]``. The flip-flops
take the write data with no hold mux, so a gate shared with another
register would load them on that register's writes. The read mux gains one
leg for the word, with bits 31:8 at zero.

The jet search ranks its candidates by cell value c, of two equal values
the earlier cell first, and keeps the first eight. Applying the threshold
to these eight gives the same seeds as applying it to every candidate and
then keeping the eight highest that pass. The pT field is min(c, 65,535),
which never falls as c rises, so a candidate that fails has a lower pT
than any that passes, and each passing candidate ranks above each failing
one. Candidates of equal c have equal pT, so a tie never falls across the
threshold. The passing candidates therefore form the head of the full
ranking, and the highest eight of them are the passing members of the kept
eight, in the same order. A clamped seed reads 65,535 and passes every
threshold.
