// Jet seed threshold testbench
`timescale 1ns / 1ps

module vertexer_seed_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_WRITES = 256;
  localparam int MAX_TIMED = 64;
  localparam int LANE_PART_BEATS = 256;
  localparam int HELD_EVENTS = 3;
  localparam int RESET_CYCLES = 6;
  localparam int RESET_HOLD = 8;
  localparam int STALL_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int NO_LIMIT = 1 << 30;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CUT_PT_ADDRESS = 12'h018;
  localparam logic [11:0] SEED_MIN_ADDRESS = 12'h024;
  localparam logic [11:0] WINDOW_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5654_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MODE_BETWEEN = 0;
  localparam int MODE_IN_FLIGHT = 1;
  localparam int MODE_HELD = 2;
  localparam int MODE_REGISTER_RESET = 3;
  localparam int MODE_RESET_WRITE = 4;
  localparam int MODE_CORE_RESET = 5;

  // connect the ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [1:0] lane_valid = 2'b00;
  logic [1:0] lane_last = 2'b00;
  logic [95:0] lane_data [0:1];
  wire lane0_ready;
  wire lane1_ready;
  wire [1:0] lane_ready = {lane1_ready, lane0_ready};

  wire rec_valid;
  wire rec_last;
  wire [127:0] rec_data;
  logic rec_ready = 1'b1;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  vertexer dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .lane0_valid   (lane_valid[0]),
    .lane0_last    (lane_last[0]),
    .lane0_data    (lane_data[0]),
    .lane0_ready   (lane0_ready),
    .lane1_valid   (lane_valid[1]),
    .lane1_last    (lane_last[1]),
    .lane1_data    (lane_data[1]),
    .lane1_ready   (lane1_ready),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run the clocks
  initial begin
    forever begin
      #0.471;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.470;
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // report the verdict
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("cycle %0d: no errors", cycle);
      $display("BENCH PASS");
    end else begin
      $display("cycle %0d: %0d errors", cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // stop a stalled run
  int activity_cycle = 0;

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (cycle - activity_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no lane, record or AXI transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
  end

  // hold the case files
  logic [99:0] case_lane [0:1][0:MAX_BEATS-1];
  int beat_event [0:1][0:MAX_BEATS-1];
  logic [511:0] record_early [0:MAX_RECORDS-1];
  logic [511:0] record_late [0:MAX_RECORDS-1];
  logic [47:0] case_write [0:MAX_WRITES-1];
  logic [63:0] timed_write [0:MAX_TIMED-1];
  logic [31:0] case_counts [0:3];
  logic [99:0] lane_file [0:MAX_BEATS-1];
  int record_total = 0;
  int beat_total [0:1] = '{0, 0};
  int write_total = 0;
  int timed_total = 0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  // Fill every array with a marker before reading, so that a short file shows as marked lines.
  task automatic read_case(input string folder);
    int errors_before;
    int part;
    int events;
    errors_before = errors;
    foreach (case_counts[i])
      case_counts[i] = '1;
    require_file({folder, "counts.hex"});
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === '1 || case_counts[0] == 0 || case_counts[0] > MAX_RECORDS || case_counts[1] > MAX_BEATS
        || case_counts[2] > MAX_BEATS || case_counts[3] > MAX_WRITES) begin
      fail($sformatf("%scounts.hex is short or out of range", folder));
      finish_run();
    end
    record_total = case_counts[0];
    beat_total[0] = case_counts[1];
    beat_total[1] = case_counts[2];
    write_total = case_counts[3];

    // read the lanes and number their events
    for (int lane = 0; lane < 2; lane++) begin
      foreach (lane_file[i])
        lane_file[i] = {1'b1, 99'b0};
      require_file($sformatf("%slane%0d.hex", folder, lane));
      $readmemh($sformatf("%slane%0d.hex", folder, lane), lane_file);
      part = 0;
      events = 0;
      for (int i = 0; i < MAX_BEATS; i++) begin
        case_lane[lane][i] = lane_file[i];
        beat_event[lane][i] = events;
        if ((i < beat_total[lane]) != (lane_file[i][99:97] == 3'b000))
          fail($sformatf("%slane%0d.hex does not hold %0d beats", folder, lane, beat_total[lane]));
        part++;
        if (lane_file[i][96] || part == LANE_PART_BEATS) begin
          part = 0;
          events++;
        end
      end
    end

    // read both record files, the writes before the first beat and the timed writes
    foreach (record_early[i])
      record_early[i] = {480'b0, 10'h3ff, 22'b0};
    foreach (record_late[i])
      record_late[i] = {480'b0, 10'h3ff, 22'b0};
    foreach (case_write[i])
      case_write[i] = {4'hf, 44'b0};
    foreach (timed_write[i])
      timed_write[i] = '1;
    require_file({folder, "records.hex"});
    require_file({folder, "records_late.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "writes.hex"});
    $readmemh({folder, "records.hex"}, record_early);
    $readmemh({folder, "records_late.hex"}, record_late);
    if (write_total > 0)
      $readmemh({folder, "config.hex"}, case_write);
    $readmemh({folder, "writes.hex"}, timed_write);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if ((i < record_total) != (record_early[i][31:22] == 10'b0))
        fail($sformatf("%srecords.hex does not hold %0d records", folder, record_total));
      if ((i < record_total) != (record_late[i][31:22] == 10'b0))
        fail($sformatf("%srecords_late.hex does not hold %0d records", folder, record_total));
    end
    for (int i = 0; i < write_total; i++)
      if (case_write[i][47:44] != 4'b0)
        fail($sformatf("%sconfig.hex does not hold %0d writes", folder, write_total));
    timed_total = 0;
    while (timed_total < MAX_TIMED && timed_write[timed_total][47:44] <= 4'(MODE_CORE_RESET))
      timed_total++;
    if (timed_total == 0)
      fail($sformatf("%swrites.hex holds no timed write", folder));
    for (int i = 0; i < timed_total; i++)
      if (int'(timed_write[i][63:48]) >= record_total)
        fail($sformatf("%swrites.hex places write %0d beyond the last event", folder, i));
    if (errors > errors_before)
      finish_run();
    $display("case %s: %0d events, %0d and %0d beats, %0d writes first, %0d timed writes", folder, record_total,
             beat_total[0], beat_total[1], write_total, timed_total);
  endtask

  // Offer only the beats of events below event_limit, driven on the falling edge of clk.
  bit driving = 1'b0;
  int event_limit = 0;
  int beat_next [0:1] = '{0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (driving && beat_next[lane] < beat_total[lane] && beat_event[lane][beat_next[lane]] < event_limit) begin
        lane_valid[lane] <= 1'b1;
        lane_last[lane] <= case_lane[lane][beat_next[lane]][96];
        lane_data[lane] <= case_lane[lane][beat_next[lane]][95:0];
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
      end
    end
  end

  // note the edge that takes the first beat of each event
  int lane_part [0:1] = '{0, 0};
  int lane_ended [0:1] = '{0, 0};
  int first_beat_cycle [0:MAX_RECORDS-1];
  int beats_taken = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid[lane] && lane_ready[lane] === 1'b1) begin
        activity_cycle = cycle;
        beats_taken++;
        if (lane_part[lane] == 0 && lane_ended[lane] < MAX_RECORDS && first_beat_cycle[lane_ended[lane]] < 0)
          first_beat_cycle[lane_ended[lane]] = cycle;
        beat_next[lane]++;
        lane_part[lane]++;
        if (lane_last[lane] || lane_part[lane] == LANE_PART_BEATS) begin
          lane_part[lane] = 0;
          lane_ended[lane]++;
        end
      end
    end
  end

  // Hold rec_ready low while record_hold is set.
  bit record_hold = 1'b0;

  always @(negedge clk)
    rec_ready <= !record_hold;

  // Judge each record by the timed writes that completed inside its interval, from the edge that took its
  // first beat to the cycle its first beat appeared on rec_data.
  int write_cycle [0:MAX_TIMED-1];
  int records_done = 0;
  int record_beat = 0;
  int record_start_cycle = -1;
  int took_old = 0;
  int took_new = 0;
  logic [511:0] record_got = '0;

  function automatic string record_field(input logic [511:0] got, input logic [511:0] want);
    for (int i = 0; i < 512; i++)
      if (got[i] !== want[i]) begin
        if (i < 32)
          return "header";
        if (i < 312)
          return $sformatf("vertex slot %0d", (i - 32) / 70);
        return $sformatf("seed %0d", (i - 312) / 25);
      end
    return "";
  endfunction

  task automatic check_record();
    int overlapping;
    logic [511:0] early;
    logic [511:0] late;
    if (records_done >= record_total) begin
      fail($sformatf("record of event %0d arrived beyond the %0d of the case", record_got[15:0], record_total));
      return;
    end
    early = record_early[records_done];
    late = record_late[records_done];
    overlapping = 0;
    for (int w = 0; w < timed_total; w++)
      if (write_cycle[w] >= 0 && write_cycle[w] >= first_beat_cycle[records_done]
          && write_cycle[w] <= record_start_cycle)
        overlapping++;
    if (overlapping > 0) begin
      if (record_got === early && early !== late) begin
        took_old++;
        $display("cycle %0d: record %0d took the old threshold, written inside its interval", cycle, records_done);
      end else if (record_got === late && early !== late) begin
        took_new++;
        $display("cycle %0d: record %0d took the new threshold, written inside its interval", cycle, records_done);
      end else if (record_got !== early) begin
        fail($sformatf("record %0d matches neither threshold, differs from the old one in %s", records_done,
                       record_field(record_got, early)));
        $display("  got      %h", record_got);
        $display("  old      %h", early);
        $display("  new      %h", late);
      end
    end else begin
      if (early !== late)
        fail($sformatf("record %0d: the write planned inside its interval completed outside it", records_done));
      if (record_got !== early) begin
        fail($sformatf("record %0d differs in %s", records_done, record_field(record_got, early)));
        $display("  got      %h", record_got);
        $display("  expected %h", early);
      end
    end
    records_done++;
  endtask

  // assemble and check records
  always @(posedge clk) begin
    if (rec_valid === 1'b1 && record_beat == 0 && record_start_cycle < 0)
      record_start_cycle = cycle;
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      activity_cycle = cycle;
      if (rec_last !== (record_beat == 3))
        fail($sformatf("rec_last is %b on beat %0d", rec_last, record_beat));
      record_got[128 * record_beat +: 128] = rec_data;
      if (record_beat == 3) begin
        record_beat = 0;
        check_record();
        record_start_cycle = -1;
      end else begin
        record_beat++;
      end
    end
  end

  // keep AXI readies and valids closed during the register reset
  int axi_low = 0;
  int axi_high = 0;

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b1) begin
      axi_high++;
      axi_low = 0;
    end else begin
      axi_low++;
      axi_high = 0;
    end
    if (axi_low >= 4 || (axi_high >= 1 && axi_high <= 2)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid is high during the register reset");
    end
  end

  // AXI master
  // Requests change on the falling edge of clk and are sampled on the rising edge of axi_clk.
  int write_done_cycle = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int edges;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    response = 2'bxx;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!response_done) begin
      @(posedge axi_clk);
      edges++;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        response_done = 1'b1;
        response = s_axi_bresp;
        write_done_cycle = cycle;
        activity_cycle = cycle;
      end
      if (edges > 100) begin
        fail($sformatf("write to %03h not answered", address));
        finish_run();
      end
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit response_done;
    int edges;
    address_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    data = 'x;
    response = 2'bxx;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!response_done) begin
      @(posedge axi_clk);
      edges++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        response_done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        activity_cycle = cycle;
      end
      if (edges > 100) begin
        fail($sformatf("read of %03h not answered", address));
        finish_run();
      end
      @(negedge clk);
      s_axi_arvalid = !address_done;
    end
    s_axi_rready = 1'b0;
  endtask

  // checked accesses
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of %h to %03h with strobes %b answered %b, expected %b", data, address, strobe, response,
                     expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read of %03h gave %h with %b, expected %h with %b", address, data, response, expected_data,
                     expected));
  endtask

  // apply config.hex
  logic [7:0] seed_min_value = 8'h00;

  task automatic configure();
    for (int i = 0; i < write_total; i++) begin
      expect_write(case_write[i][43:32], case_write[i][31:0], 4'hf, OKAY);
      if (case_write[i][43:34] == SEED_MIN_ADDRESS[11:2])
        seed_min_value = case_write[i][7:0];
    end
  endtask

  // start from both resets
  task automatic wait_lanes_ready();
    int start;
    start = cycle;
    while (lane_ready !== 2'b11) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail("lanes not ready 1000 cycles after the core reset");
        finish_run();
      end
    end
    activity_cycle = cycle;
    $display("cycle %0d: lanes ready", cycle);
  endtask

  task automatic reset_all();
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_lanes_ready();
  endtask

  // wait for a condition with the watchdog behind it
  task automatic wait_records(input int count);
    while (records_done < count)
      @(negedge clk);
  endtask

  task automatic wait_events_ended(input int count);
    while (lane_ended[0] < count || lane_ended[1] < count)
      @(negedge clk);
  endtask

  task automatic timed_threshold_write(input int index);
    expect_write(timed_write[index][43:32], timed_write[index][31:0], 4'hf, OKAY);
    write_cycle[index] = write_done_cycle;
    seed_min_value = timed_write[index][7:0];
    $display("cycle %0d: JET_SEED_MIN written to %0d", write_done_cycle, timed_write[index][7:0]);
  endtask

  // Hold a read of the timed entry's address, and its write when asked, through a register reset. The port must
  // refuse both while closed and take them on axi_clk edge 4 of the release, the read giving the value from
  // before the write.
  task automatic register_reset_access(input int index, input bit with_write);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int beats_before;
    int edges;
    int read_edge;
    int address_edge;
    int data_edge;
    int read_done_edge;
    int write_done_edge;
    address = timed_write[index][43:32];
    data = timed_write[index][31:0];
    beats_before = beats_taken;

    // assert the register reset, which clears the threshold on edge 3
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    write_cycle[index] = cycle;
    seed_min_value = 8'h00;
    $display("cycle %0d: register reset asserted, edge 3 passed", cycle);

    // offer the requests while the port is closed
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    if (with_write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end
    repeat (RESET_HOLD) begin
      @(posedge axi_clk);
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("the AXI port took or answered a request during the register reset");
    end

    // release, and note the edge of each transfer
    @(negedge clk);
    axi_rst_n = 1'b1;
    edges = 0;
    read_edge = 0;
    address_edge = with_write ? 0 : -1;
    data_edge = with_write ? 0 : -1;
    read_done_edge = 0;
    write_done_edge = with_write ? 0 : -1;
    while (read_done_edge == 0 || write_done_edge == 0) begin
      @(posedge axi_clk);
      edges++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        read_edge = edges;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_edge = edges;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_edge = edges;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        read_done_edge = edges;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        write_done_edge = edges;
        write_response = s_axi_bresp;
        write_done_cycle = cycle;
      end
      if (edges > 50) begin
        fail($sformatf("requests to %03h not answered after the register reset", address));
        finish_run();
      end
      @(negedge clk);
      s_axi_arvalid = read_edge == 0;
      s_axi_awvalid = address_edge == 0;
      s_axi_wvalid = data_edge == 0;
      s_axi_rready = read_done_edge == 0;
      s_axi_bready = write_done_edge == 0;
    end
    activity_cycle = cycle;

    // Expect the requests taken on edge 4 and answered two edges later, the read with the reset value.
    if (read_edge != 4 || read_done_edge != 6)
      fail($sformatf("read of %03h taken on edge %0d and answered on edge %0d of the release, expected 4 and 6",
                     address, read_edge, read_done_edge));
    if (read_response !== OKAY || read_data !== (with_write ? 32'h0 : data))
      fail($sformatf("read of %03h after the register reset gave %h with %b, expected %h with OKAY", address,
                     read_data, read_response, with_write ? 32'h0 : data));
    if (with_write) begin
      if (address_edge != 4 || data_edge != 4 || write_done_edge != 6)
        fail($sformatf("write of %03h taken on edges %0d and %0d and answered on edge %0d, expected 4, 4 and 6",
                       address, address_edge, data_edge, write_done_edge));
      if (write_response !== OKAY)
        fail($sformatf("write of %03h after the register reset answered %b", address, write_response));
      write_cycle[index] = write_done_cycle;
      seed_min_value = data[7:0];
      $display("cycle %0d: read and write of %03h taken on edge 4 of the release, read %h, wrote %0d", cycle,
               address, read_data, data[7:0]);
    end else begin
      $display("cycle %0d: read of %03h taken on edge 4 of the release, read %h", cycle, address, read_data);
    end
    check_seed_min();
    if (!with_write && beats_taken == beats_before)
      fail("no lane beat taken during the register reset");
  endtask

  // Reset the core while a record waits part way on the port and an event is part way in at the lanes, then
  // run the case again from event 0 with the threshold kept.
  task automatic core_reset_replay(input int index);
    int held_event;
    int beats_kept;
    held_event = int'(timed_write[index][63:48]);
    event_limit = NO_LIMIT;

    // hold the record after two beats, then wait for an event part way in
    while (!(records_done == held_event && record_beat == 2))
      @(negedge clk);
    record_hold = 1'b1;
    while (lane_part[0] == 0 && lane_part[1] == 0)
      @(negedge clk);
    rst_n = 1'b0;
    driving = 1'b0;
    $display("cycle %0d: rst_n asserted with record %0d held on the port and %0d and %0d beats of an event in", cycle,
             held_event, lane_part[0], lane_part[1]);

    // Read the threshold during the reset and write the kept value again, which must change nothing.
    repeat (RESET_CYCLES) @(negedge clk);
    if (rec_valid !== 1'b0 || lane_ready !== 2'b00)
      fail("rec_valid or lane_ready stays high during the core reset");
    check_seed_min();
    write_seed_min(SEED_MIN_ADDRESS, {24'ha5c3e1, seed_min_value}, 4'hf);
    record_hold = 1'b0;
    records_done = 0;
    record_beat = 0;
    record_start_cycle = -1;
    beats_kept = beats_taken;
    beat_next = '{0, 0};
    lane_part = '{0, 0};
    lane_ended = '{0, 0};
    foreach (first_beat_cycle[i])
      first_beat_cycle[i] = -1;

    // release, read in the first cycle after the reset ends, and start again once the memories are clear
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check_seed_min();
    $display("cycle %0d: 0x024 read as %0d in the first cycle after the core reset", cycle, seed_min_value);
    wait_lanes_ready();
    if (rec_valid !== 1'b0 || beats_taken != beats_kept)
      fail("a record beat or lane beat was taken during the core reset");
    driving = 1'b1;
  endtask

  // Run a case whose timed writes go between events, inside an event, or while records are held back.
  task automatic run_timed_case(input string folder);
    int event_number;
    int mode;
    read_case(folder);
    foreach (first_beat_cycle[i])
      first_beat_cycle[i] = -1;
    foreach (write_cycle[i])
      write_cycle[i] = -1;
    configure();
    driving = 1'b1;
    for (int w = 0; w < timed_total; w++) begin
      event_number = int'(timed_write[w][63:48]);
      mode = int'(timed_write[w][47:44]);
      if (mode == MODE_CORE_RESET) begin
        core_reset_replay(w);
        continue;
      end
      event_limit = event_number;
      wait_records(event_number);
      if (mode == MODE_BETWEEN) begin
        @(negedge clk);
        if (lane_valid !== 2'b00 || rec_valid === 1'b1)
          fail($sformatf("a beat is offered before the write ahead of event %0d", event_number));
        timed_threshold_write(w);
      end else if (mode == MODE_IN_FLIGHT) begin
        event_limit = event_number + 1;
        while (first_beat_cycle[event_number] < 0)
          @(negedge clk);
        timed_threshold_write(w);
        if (first_beat_cycle[event_number] > write_cycle[w] || lane_ended[0] > event_number + 1
            || lane_ended[1] > event_number + 1)
          fail($sformatf("the write inside event %0d did not land inside it", event_number));
      end else if (mode == MODE_REGISTER_RESET) begin
        event_limit = event_number + 1;
        while (first_beat_cycle[event_number] < 0)
          @(negedge clk);
        register_reset_access(w, 1'b0);
        if (first_beat_cycle[event_number] > write_cycle[w])
          fail($sformatf("the register reset inside event %0d did not land inside it", event_number));
      end else if (mode == MODE_RESET_WRITE) begin
        @(negedge clk);
        if (lane_valid !== 2'b00 || rec_valid === 1'b1)
          fail($sformatf("a beat is offered before the register reset ahead of event %0d", event_number));
        register_reset_access(w, 1'b1);
      end else if (mode == MODE_HELD) begin
        record_hold = 1'b1;
        event_limit = event_number + HELD_EVENTS;
        wait_events_ended(event_number + HELD_EVENTS);
        while (rec_valid !== 1'b1)
          @(negedge clk);
        $display("cycle %0d: records held back from event %0d, events to %0d ended", cycle, event_number,
                 event_number + HELD_EVENTS - 1);
        timed_threshold_write(w);
        repeat (20) @(negedge clk);
        if (records_done != event_number)
          fail("a record left while rec_ready was held low");
        record_hold = 1'b0;
      end
    end
    event_limit = NO_LIMIT;
    wait_records(record_total);
    driving = 1'b0;

    // check that no record follows
    repeat (600) @(negedge clk);
    if (records_done != record_total || rec_valid !== 1'b0)
      fail("a record beat follows the last record of the case");
    $display("case %s: %0d records, %0d took the old and %0d the new threshold inside their interval", folder,
             records_done, took_old, took_new);
  endtask

  // Read back 0x024 after writes with each strobe, at its neighbours, and around each reset.
  task automatic check_seed_min();
    expect_read(SEED_MIN_ADDRESS, {24'b0, seed_min_value}, OKAY);
  endtask

  task automatic write_seed_min(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    expect_write(address, data, strobe, OKAY);
    if (strobe[0])
      seed_min_value = data[7:0];
    check_seed_min();
  endtask

  task automatic test_bytes();
    logic [31:0] data;
    logic [3:0] strobe;
    logic [11:0] neighbour;
    int edges;
    bit taken;

    // reset values and the registers around the new one
    check_seed_min();
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(CUT_PT_ADDRESS, 32'd64, OKAY);
    expect_read(WINDOW_ADDRESS, 32'd4, OKAY);
    expect_write(CUT_PT_ADDRESS, 32'h0000_04a5, 4'hf, OKAY);
    expect_write(WINDOW_ADDRESS, 32'h0000_0033, 4'hf, OKAY);
    check_seed_min();
    $display("cycle %0d: reset values read", cycle);

    // each strobe alone, all together and none, at each byte address of the word
    for (int step = 0; step < 24; step++) begin
      strobe = step % 6 < 4 ? 4'(1 << (step % 6)) : (step % 6 == 4 ? 4'hf : 4'h0);
      data = {4{8'(8'h35 + 8'(29 * step))}} ^ 32'h5a00_c300;
      write_seed_min(SEED_MIN_ADDRESS + 12'(step / 6), data, strobe);
    end
    expect_read(SEED_MIN_ADDRESS + 12'd3, {24'b0, seed_min_value}, OKAY);
    write_seed_min(SEED_MIN_ADDRESS, 32'hffff_ffff, 4'hf);
    write_seed_min(SEED_MIN_ADDRESS, 32'hffff_ff00, 4'he);
    write_seed_min(SEED_MIN_ADDRESS, 32'h0000_0000, 4'h1);
    write_seed_min(SEED_MIN_ADDRESS, 32'h1234_5681, 4'hf);
    $display("cycle %0d: 0x024 written through every strobe, now %h", cycle, seed_min_value);

    // neighbours refuse every access and leave 0x024 alone
    for (int side = 0; side < 2; side++) begin
      neighbour = side == 0 ? 12'h020 : 12'h028;
      for (int step = 0; step < 6; step++) begin
        strobe = step < 4 ? 4'(1 << step) : (step == 4 ? 4'hf : 4'h0);
        expect_write(neighbour + 12'(step % 4), 32'hffff_ffff ^ 32'(step), strobe, SLVERR);
        expect_read(neighbour + 12'(step % 4), 32'h0, SLVERR);
        check_seed_min();
      end
    end
    $display("cycle %0d: 0x020 and 0x028 refused every access", cycle);

    // other registers kept through the writes of 0x024, and 0x024 through theirs
    expect_read(CUT_PT_ADDRESS, 32'h0000_04a5, OKAY);
    expect_read(WINDOW_ADDRESS, 32'h0000_0033, OKAY);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_write(CUT_PT_ADDRESS, 32'h0000_0400, 4'hf, OKAY);
    expect_write(WINDOW_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
    expect_write(12'h01c, 32'hffff_ffff, 4'hf, SLVERR);
    check_seed_min();
    expect_read(CUT_PT_ADDRESS, 32'h0000_0400, OKAY);
    expect_read(WINDOW_ADDRESS, 32'h0000_00ff, OKAY);
    $display("cycle %0d: neighbouring registers unchanged", cycle);

    // Write during a core reset, then read in the first cycle after it ends, which is after clk edge 2 of the
    // release.
    write_seed_min(SEED_MIN_ADDRESS, 32'h0000_005a, 4'hf);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    check_seed_min();
    write_seed_min(SEED_MIN_ADDRESS, 32'h0000_006b, 4'h1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check_seed_min();
    $display("cycle %0d: 0x024 kept through a core reset and read in the first cycle after it", cycle);
    wait_lanes_ready();
    check_seed_min();

    // Reset the register file alone, with a read waiting from the release, which is taken on axi_clk edge 4.
    write_seed_min(SEED_MIN_ADDRESS, 32'h0000_0077, 4'hf);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (7) @(posedge axi_clk);
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    s_axi_araddr = SEED_MIN_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge axi_clk);
      edges++;
      taken = s_axi_arready === 1'b1;
      if (edges > 50) begin
        fail("read after the register reset never taken");
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (edges != 4)
      fail($sformatf("read after the register reset taken on axi_clk edge %0d, expected 4", edges));
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (s_axi_rvalid !== 1'b1 && edges < 50);
    if (s_axi_rresp !== OKAY || s_axi_rdata !== 32'h0)
      fail($sformatf("read of 0x024 after the register reset gave %h with %b, expected 0 with OKAY", s_axi_rdata,
                     s_axi_rresp));
    @(negedge clk);
    s_axi_rready = 1'b0;
    seed_min_value = 8'h00;
    $display("cycle %0d: 0x024 read as 0 on the first edge after the register reset", cycle);

    // the register reset also returns the neighbours, and 0x024 is written again
    expect_read(CUT_PT_ADDRESS, 32'd64, OKAY);
    expect_read(WINDOW_ADDRESS, 32'd4, OKAY);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    write_seed_min(SEED_MIN_ADDRESS, 32'h0000_00c4, 4'h1);
    expect_read(12'h020, 32'h0, SLVERR);
    expect_read(12'h028, 32'h0, SLVERR);
  endtask

  // run the test
  initial begin
    string test;
    string cases;
    string name;
    lane_data[0] = '0;
    lane_data[1] = '0;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    reset_all();
    if (test == "changed" || test == "mid_event" || test == "axi_reset" || test == "core_reset") begin
      if (!$value$plusargs("case=%s", name))
        name = {"seed_min_", test};
      run_timed_case({cases, "/", name, "/"});
    end else if (test == "bytes") begin
      test_bytes();
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    finish_run();
  end

endmodule
