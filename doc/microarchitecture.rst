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

Word *i* of a track buffer holds track *i* of lane 0 in bits 63:0 and of lane
1 in bits 127:64.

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
   * - ``mem_clear``
     - in
     - Level: write zero to both copies at ``clear_addr``
   * - ``clear_addr[6:0]``
     - in
     - Address of the clear (the histogram uses bits 5:0)

The event controller never lets the fill and the scan use one copy at once.
A scan never reads and writes one address in the same cycle.

``vtx_peak_scan`` (parameter ``NUM_VERTICES``) drives both histogram fills'
scan ports with one set of signals.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``start``, ``sel``
     - in
     - Pulse to scan copy ``sel``, which holds until ``done``
   * - ``rd_en``, ``rd_addr[5:0]``, ``wr_en``, ``wr_addr[5:0]``
     - out
     - To ``scan_rd_*`` and ``scan_wr_*`` of both fills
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

``vtx_jet_search`` has the same ports with 7-bit addresses, and returns
``seeds[199:0]`` (held, seed *j* in bits 25 *j* + 24 to 25 *j*, in the record's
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
   * - ``word_count[8:0]``
     - in
     - Number of track pairs of the event, 1 to 256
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
``cfg_eta_edges[239:0]`` (``ETA_EDGE[k]`` in bits 16 *k* + 15 to 16 *k*) and
``cfg_cos[767:0]`` straight from its registers, and reads
``status_core_ready``, ``status_busy`` and ``status_record_count[15:0]``.

Wrappers
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``vtx_sram_2p_64x64``, ``vtx_sram_2p_128x64``
     - ``clk``, ``rd_en``, ``rd_addr``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr``, ``wr_data[63:0]``. Whole-word writes
   * - ``vtx_sram_1p_256x128``
     - ``clk``, ``en``, ``wr_en``, ``addr[7:0]``, ``wr_data[127:0]``, ``rd_data[127:0]``
   * - ``vtx_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``vtx_sync``
     - ``clk``, ``d``, ``q``: two flip-flops
