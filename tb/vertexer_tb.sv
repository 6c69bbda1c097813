// Vertexer top-level testbench
`timescale 1ns / 1ps

module vertexer_tb;

  localparam int CASE_BEATS = 8192;
  localparam int CASE_RECORDS = 256;
  localparam int CASE_WRITES = 256;
  localparam int STREAM_BEATS = 32768;
  localparam int STREAM_EVENTS = 1024;
  localparam int LANE_PART_BEATS = 256;
  localparam int LATENCY_LIMIT = 520;
  localparam int INTERVAL_LIMIT = 340;
  localparam int LEAD_LIMIT = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [11:0] CUT_CHI2_ADDRESS = 12'h010;
  localparam logic [11:0] CUT_STUBS_ADDRESS = 12'h014;
  localparam logic [11:0] CUT_PT_ADDRESS = 12'h018;
  localparam logic [11:0] WINDOW_ADDRESS = 12'h040;
  localparam logic [11:0] ETA_EDGE_ADDRESS = 12'h080;
  localparam logic [11:0] COS_ADDRESS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5654_0001;
  localparam logic [31:0] CONFIG_VALUE = 32'd4;

  localparam int ETA_EDGE_RESET [0:14] = '{-16474, -12051, -8722, -6183, -4205, -2608, -1247, 0,
                                           1247, 2608, 4205, 6183, 8722, 12051, 16474};
  localparam int COS_RESET [0:63] = '{4095, 4093, 4088, 4081, 4071, 4059, 4044, 4027,
                                      4007, 3985, 3961, 3934, 3905, 3873, 3839, 3803,
                                      3765, 3724, 3681, 3636, 3588, 3539, 3487, 3433,
                                      3378, 3320, 3260, 3198, 3134, 3068, 3001, 2932,
                                      2861, 2788, 2713, 2637, 2559, 2480, 2399, 2317,
                                      2234, 2149, 2062, 1975, 1886, 1797, 1706, 1614,
                                      1521, 1427, 1332, 1237, 1141, 1044, 946, 848,
                                      750, 651, 551, 451, 351, 251, 151, 50};

  // ports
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
  logic rec_ready = 1'b0;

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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;
  int axi_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // verdict
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("run %s: no errors at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("run %s: %0d errors", test_name, errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] main_random = 32'h1234_5678;

  function automatic int random_below(input int limit);
    main_random = xorshift(main_random);
    return int'(main_random % limit);
  endfunction

  // stream of beats and expected records since the last core reset
  logic [99:0] lane_beat [0:1][0:STREAM_BEATS-1];
  int beat_event [0:1][0:STREAM_BEATS-1];
  bit beat_first [0:1][0:STREAM_BEATS-1];
  bit beat_end [0:1][0:STREAM_BEATS-1];
  int lane_total [0:1] = '{0, 0};

  int event_total = 0;
  int event_beats [0:1][0:STREAM_EVENTS-1];
  int event_delay [0:1][0:STREAM_EVENTS-1];
  logic [511:0] expected_record [0:STREAM_EVENTS-1];
  bit record_exact [0:STREAM_EVENTS-1];

  int epoch_id = 0;
  int epoch_start_event = 0;

  // driver and monitor controls
  bit lane_flush = 1'b0;
  bit lane_hold = 1'b0;
  int lane_gap_percent = 0;
  int rec_mode = 0;
  int rec_low_percent = 0;
  bit check_latency = 1'b0;
  bit core_reset_seen = 1'b0;
  logic next_rec_ready = 1'b0;

  // case files
  logic [99:0] case_lane0 [0:CASE_BEATS-1];
  logic [99:0] case_lane1 [0:CASE_BEATS-1];
  logic [511:0] case_records [0:CASE_RECORDS-1];
  logic [47:0] case_config [0:CASE_WRITES-1];
  logic [31:0] case_counts [0:3];
  logic [31:0] case_first [0:0];
  int case_events;
  int case_beats [0:1];
  int case_writes;
  string case_name;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic read_case(input string name);
    string folder;
    int errors_before;
    errors_before = errors;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "counts.hex"});
    require_file({folder, "lane0.hex"});
    require_file({folder, "lane1.hex"});
    require_file({folder, "records.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "first_event.hex"});

    // read counts
    for (int i = 0; i < 4; i++)
      case_counts[i] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === '1 || $isunknown(case_counts[3])) begin
      fail($sformatf("case %s: counts.hex holds fewer than four lines", name));
      finish_run();
    end
    case_events = case_counts[0];
    case_beats[0] = case_counts[1];
    case_beats[1] = case_counts[2];
    case_writes = case_counts[3];
    if (case_events < 1 || case_events > CASE_RECORDS || case_beats[0] > CASE_BEATS || case_beats[1] > CASE_BEATS
        || case_writes > CASE_WRITES) begin
      fail($sformatf("case %s: counts out of range", name));
      finish_run();
    end

    // read lanes, records and writes over sentinels
    for (int i = 0; i < CASE_BEATS; i++) begin
      case_lane0[i] = {1'b1, 99'b0};
      case_lane1[i] = {1'b1, 99'b0};
    end
    for (int i = 0; i < CASE_RECORDS; i++)
      case_records[i] = {480'b0, 1'b1, 31'b0};
    for (int i = 0; i < CASE_WRITES; i++)
      case_config[i] = {1'b1, 47'b0};
    case_first[0] = '1;
    $readmemh({folder, "lane0.hex"}, case_lane0);
    $readmemh({folder, "lane1.hex"}, case_lane1);
    $readmemh({folder, "records.hex"}, case_records);
    $readmemh({folder, "first_event.hex"}, case_first);
    if (case_writes > 0)
      $readmemh({folder, "config.hex"}, case_config);

    // check the line counts against counts.hex
    for (int i = 0; i < case_beats[0]; i++)
      if (case_lane0[i][99:97] != 3'b000)
        fail($sformatf("case %s: lane0.hex is shorter than %0d lines", name, case_beats[0]));
    for (int i = 0; i < case_beats[1]; i++)
      if (case_lane1[i][99:97] != 3'b000)
        fail($sformatf("case %s: lane1.hex is shorter than %0d lines", name, case_beats[1]));
    for (int i = 0; i < case_events; i++)
      if (case_records[i][31:22] != 10'b0)
        fail($sformatf("case %s: records.hex line %0d missing or has header bits 31:22 set", name, i));
    for (int i = 0; i < case_writes; i++)
      if (case_config[i][47:44] != 4'b0)
        fail($sformatf("case %s: config.hex is shorter than %0d lines", name, case_writes));
    if ((case_beats[0] < CASE_BEATS && case_lane0[case_beats[0]][99:97] == 3'b000)
        || (case_beats[1] < CASE_BEATS && case_lane1[case_beats[1]][99:97] == 3'b000)
        || (case_events < CASE_RECORDS && case_records[case_events][31:22] == 10'b0))
      fail($sformatf("case %s: a file holds more lines than counts.hex gives", name));
    if (case_first[0] === '1)
      fail($sformatf("case %s: first_event.hex is empty", name));
    if (errors > errors_before)
      finish_run();
  endtask

  // split each lane into events and append the case to the stream
  task automatic append_case();
    int part;
    int event_index;
    string note;
    logic [99:0] beat;
    if (event_total + case_events > STREAM_EVENTS || lane_total[0] + case_beats[0] > STREAM_BEATS
        || lane_total[1] + case_beats[1] > STREAM_BEATS) begin
      fail("stream arrays are full");
      finish_run();
    end
    for (int e = 0; e < case_events; e++) begin
      event_beats[0][event_total + e] = 0;
      event_beats[1][event_total + e] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      part = 0;
      event_index = 0;
      for (int i = 0; i < case_beats[l]; i++) begin
        beat = l == 0 ? case_lane0[i] : case_lane1[i];
        if (event_index >= case_events) begin
          fail($sformatf("case %s: lane%0d holds more events than counts.hex gives", case_name, l));
          finish_run();
        end
        lane_beat[l][lane_total[l] + i] = beat;
        beat_event[l][lane_total[l] + i] = event_total + event_index;
        beat_first[l][lane_total[l] + i] = part == 0;
        part++;
        beat_end[l][lane_total[l] + i] = beat[96] || part == LANE_PART_BEATS;
        if (beat[96] || part == LANE_PART_BEATS) begin
          event_beats[l][event_total + event_index] = part;
          event_index++;
          part = 0;
        end
      end
      if (part != 0 || event_index != case_events) begin
        fail($sformatf("case %s: lane%0d splits into %0d events, not %0d", case_name, l, event_index, case_events));
        finish_run();
      end
    end

    // renumber events when the case does not start where the generator assumed
    note = "";
    for (int e = 0; e < case_events; e++) begin
      expected_record[event_total + e] = case_records[e];
      expected_record[event_total + e][15:0] = 16'(event_total + e - epoch_start_event);
      record_exact[event_total + e] = 1'b1;
      if (case_records[e][15:0] != 16'(case_first[0] + e))
        fail($sformatf("case %s: record %0d holds event number %0d, first_event.hex gives %0d", case_name, e,
                       case_records[e][15:0], case_first[0] + e));
      event_delay[0][event_total + e] = 0;
      event_delay[1][event_total + e] = 0;
    end
    if (16'(case_first[0]) != 16'(event_total - epoch_start_event))
      note = " (renumbered)";
    $display("case %s: %0d events, %0d and %0d beats, %0d writes, first event number %0d%s", case_name, case_events,
             case_beats[0], case_beats[1], case_writes, event_total - epoch_start_event, note);

    // publish the beats to the drivers last
    event_total = event_total + case_events;
    lane_total[0] = lane_total[0] + case_beats[0];
    lane_total[1] = lane_total[1] + case_beats[1];
  endtask

  // skew one lane of every event in the stream from the given event on
  task automatic skew_events(input int first_event, input int most_delay);
    int lead;
    for (int e = first_event; e < event_total; e++) begin
      lead = random_below(2);
      event_delay[lead][e] = 0;
      event_delay[1 - lead][e] = random_below(most_delay + 1);
    end
  endtask

  // lane drivers
  int lane_next [0:1] = '{0, 0};
  int lane_wait [0:1] = '{0, 0};
  int lane_wait_event [0:1] = '{-1, -1};
  logic [31:0] lane_random [0:1] = '{32'h0bad_cafe, 32'h1357_9bdf};
  int lane_last_event [0:1] = '{-1, -1};
  int taken_count [0:1][0:STREAM_EVENTS-1];
  bit lane_ended [0:1][0:STREAM_EVENTS-1];
  bit event_started [0:STREAM_EVENTS-1];
  bit event_ended [0:STREAM_EVENTS-1];
  int event_first_cycle [0:STREAM_EVENTS-1];
  int event_end_cycle [0:STREAM_EVENTS-1];
  int most_ahead = 0;
  int lane_activity = 0;
  bit lane_taken;
  logic [1:0] next_valid = 2'b00;
  logic [1:0] next_last = 2'b00;
  logic [95:0] next_data [0:1];

  initial begin
    for (int e = 0; e < STREAM_EVENTS; e++) begin
      taken_count[0][e] = 0;
      taken_count[1][e] = 0;
      lane_ended[0][e] = 1'b0;
      lane_ended[1][e] = 1'b0;
      event_started[e] = 1'b0;
      event_ended[e] = 1'b0;
      event_end_cycle[e] = 0;
      event_first_cycle[e] = 0;
    end
    lane_data[0] = '0;
    lane_data[1] = '0;
    next_data[0] = '0;
    next_data[1] = '0;
  end

  task automatic note_beat(input int lane, input int index);
    int event_index;
    event_index = beat_event[lane][index];
    taken_count[lane][event_index]++;
    lane_last_event[lane] = event_index;
    lane_activity = cycle;
    if (!event_started[event_index]) begin
      event_started[event_index] = 1'b1;
      event_first_cycle[event_index] = cycle;
    end
    if (beat_end[lane][index]) begin
      lane_ended[lane][event_index] = 1'b1;
      if (lane_ended[1 - lane][event_index]) begin
        event_ended[event_index] = 1'b1;
        event_end_cycle[event_index] = cycle;
      end
    end
  endtask

  task automatic offer_beat(input int lane);
    int index;
    index = lane_next[lane];
    if (lane_hold || index >= lane_total[lane]) begin
      next_valid[lane] = 1'b0;
      next_last[lane] = 1'b0;
      return;
    end
    if (beat_first[lane][index] && lane_wait_event[lane] != beat_event[lane][index]) begin
      lane_wait_event[lane] = beat_event[lane][index];
      lane_wait[lane] = event_delay[lane][beat_event[lane][index]];
    end
    lane_random[lane] = xorshift(lane_random[lane]);
    if (lane_wait[lane] > 0 || lane_random[lane] % 100 < lane_gap_percent) begin
      if (lane_wait[lane] > 0)
        lane_wait[lane]--;
      next_valid[lane] = 1'b0;
      next_last[lane] = 1'b0;
    end else begin
      next_valid[lane] = 1'b1;
      next_last[lane] = lane_beat[lane][index][96];
      next_data[lane] = lane_beat[lane][index][95:0];
    end
  endtask

  // count the beats a lane holds that wait for the other lane
  task automatic check_lead();
    int other;
    int other_event;
    int ahead;
    for (int lane = 0; lane < 2; lane++) begin
      other = 1 - lane;
      if (lane_next[other] < lane_total[other]) begin
        other_event = beat_event[other][lane_next[other]];
        if (lane_last_event[lane] >= other_event) begin
          ahead = taken_count[lane][other_event] - taken_count[other][other_event];
          if (ahead < 0)
            ahead = 0;
          for (int e = other_event + 1; e <= lane_last_event[lane]; e++)
            ahead += taken_count[lane][e];
          if (ahead > most_ahead) begin
            most_ahead = ahead;
            if (ahead > LEAD_LIMIT)
              fail($sformatf("lane%0d was let %0d beats ahead of lane%0d", lane, ahead, other));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_taken = lane_valid[lane] === 1'b1 && lane_ready[lane] === 1'b1;
      if (lane_taken) begin
        note_beat(lane, lane_next[lane]);
        lane_next[lane]++;
      end
      if (lane_flush) begin
        lane_next[lane] = lane_total[lane];
        next_valid[lane] = 1'b0;
        next_last[lane] = 1'b0;
      end else if (!lane_valid[lane] || lane_taken) begin
        offer_beat(lane);
      end
    end
    check_lead();
  end

  // Apply the inputs on the falling edge of clk, like the test sequence, so that no input changes on an edge that
  // samples it.
  always @(negedge clk) begin
    lane_valid <= next_valid;
    lane_last <= next_last;
    lane_data[0] <= next_data[0];
    lane_data[1] <= next_data[1];
    rec_ready <= next_rec_ready;
  end

  // record ready
  logic [31:0] rec_random = 32'h2468_ace1;
  int rec_low_left = 0;

  always @(posedge clk) begin
    rec_random = xorshift(rec_random);
    if (!core_reset_seen)
      next_rec_ready = 1'b0;
    else case (rec_mode)
      0: next_rec_ready = 1'b1;
      1: begin
        if (rec_low_left > 0) begin
          rec_low_left--;
          next_rec_ready = 1'b0;
        end else if (rec_random[31:22] == 0) begin
          rec_low_left = 50 + int'(rec_random[8:0]);
          next_rec_ready = 1'b0;
        end else begin
          next_rec_ready = rec_random[6:0] >= 7'(rec_low_percent * 128 / 100);
        end
      end
      default: next_rec_ready = 1'b0;
    endcase
  end

  // record monitor
  int monitor_epoch = 0;
  int rec_index = 0;
  int rec_beat = 0;
  logic [511:0] rec_assembly = '0;
  int rec_done_cycle [0:STREAM_EVENTS-1];
  int worst_latency = 0;
  int records_checked = 0;
  int record_activity = 0;

  function automatic string field_text(input string name, input longint got, input longint want);
    return $sformatf("%s is %0d, expected %0d", name, got, want);
  endfunction

  function automatic string record_difference(input logic [511:0] got, input logic [511:0] want, input bit exact);
    int base;
    if (got[15:0] != want[15:0])
      return field_text("header event number", got[15:0], want[15:0]);
    if (!exact)
      return "";
    if (got[18:16] != want[18:16])
      return field_text("header vertex count", got[18:16], want[18:16]);
    if (got[19] != want[19])
      return field_text("header histogram saturated", got[19], want[19]);
    if (got[20] != want[20])
      return field_text("header sum saturated", got[20], want[20]);
    if (got[21] != want[21])
      return field_text("header jet saturated", got[21], want[21]);
    if (got[31:22] != want[31:22])
      return field_text("header zero bits", got[31:22], want[31:22]);
    for (int k = 0; k < 4; k++) begin
      base = 32 + 70 * k;
      if (got[base +: 8] != want[base +: 8])
        return field_text($sformatf("slot %0d z bin", k), got[base +: 8], want[base +: 8]);
      if (got[base + 8 +: 10] != want[base + 8 +: 10])
        return field_text($sformatf("slot %0d track count", k), got[base + 8 +: 10], want[base + 8 +: 10]);
      if (got[base + 18 +: 18] != want[base + 18 +: 18])
        return field_text($sformatf("slot %0d scalar pT", k), got[base + 18 +: 18], want[base + 18 +: 18]);
      if (got[base + 36 +: 17] != want[base + 36 +: 17])
        return field_text($sformatf("slot %0d missing px", k), $signed(got[base + 36 +: 17]),
                          $signed(want[base + 36 +: 17]));
      if (got[base + 53 +: 17] != want[base + 53 +: 17])
        return field_text($sformatf("slot %0d missing py", k), $signed(got[base + 53 +: 17]),
                          $signed(want[base + 53 +: 17]));
    end
    for (int j = 0; j < 8; j++) begin
      base = 312 + 25 * j;
      if (got[base +: 5] != want[base +: 5])
        return field_text($sformatf("seed %0d phi bin", j), got[base +: 5], want[base +: 5]);
      if (got[base + 5 +: 4] != want[base + 5 +: 4])
        return field_text($sformatf("seed %0d eta bin", j), got[base + 5 +: 4], want[base + 5 +: 4]);
      if (got[base + 9 +: 16] != want[base + 9 +: 16])
        return field_text($sformatf("seed %0d cell pT", j), got[base + 9 +: 16], want[base + 9 +: 16]);
    end
    if (got !== want)
      return "unknown bits";
    return "";
  endfunction

  task automatic complete_record();
    string difference;
    int latency;
    if (rec_index >= event_total) begin
      fail($sformatf("record %0h arrived with no event left to report", rec_assembly[15:0]));
    end else begin
      if (!event_ended[rec_index])
        fail($sformatf("record of event %0d ended before its event", rec_index - epoch_start_event));
      difference = record_difference(rec_assembly, expected_record[rec_index], record_exact[rec_index]);
      if (difference != "") begin
        fail($sformatf("record of event %0d: %s", rec_index - epoch_start_event, difference));
        $display("  got      %h", rec_assembly);
        $display("  expected %h", expected_record[rec_index]);
      end
      rec_done_cycle[rec_index] = cycle;
      latency = cycle - event_end_cycle[rec_index];
      if (check_latency && event_ended[rec_index]) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("record of event %0d ended %0d cycles after its event", rec_index - epoch_start_event, latency));
      end
    end
    rec_index++;
    records_checked++;
    if (records_checked % 32 == 0)
      $display("cycle %0d: %0d records checked", cycle, records_checked);
  endtask

  always @(posedge clk) begin
    if (monitor_epoch != epoch_id) begin
      monitor_epoch = epoch_id;
      rec_index = epoch_start_event;
      rec_beat = 0;
    end
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      record_activity = cycle;
      if (rec_last !== (rec_beat == 3))
        fail($sformatf("rec_last is %b on beat %0d", rec_last, rec_beat));
      rec_assembly[128 * rec_beat +: 128] = rec_data;
      if (rec_beat == 3) begin
        rec_beat = 0;
        complete_record();
      end else begin
        rec_beat++;
      end
    end
  end

  // core port checks
  int core_low = 0;
  int core_high = 0;
  bit rec_held = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  bit lane_offer_held [0:1] = '{1'b0, 1'b0};
  logic [96:0] lane_offer [0:1];
  int ready_rise_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (core_high < 1000000)
        core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end
    if (core_low >= 4)
      core_reset_seen = 1'b1;

    // lanes and record closed during the reset and the memory clear
    if (core_low >= 4 || (core_high >= 1 && core_high <= CLEAR_CYCLES)) begin
      assert (lane_ready === 2'b00)
      else fail($sformatf("lane ready is %b during the core reset or the memory clear", lane_ready));
      assert (rec_valid === 1'b0)
      else fail("rec_valid is high during the core reset or the memory clear");
    end
    if (core_high > CLEAR_CYCLES && ready_rise_cycles == 0 && lane_ready !== 2'b00)
      ready_rise_cycles = core_high;
    if (core_low > 0)
      ready_rise_cycles = 0;

    // outputs known once out of reset
    if (core_high > 2) begin
      assert (!$isunknown({lane_ready, rec_valid}))
      else fail("lane ready or rec_valid is unknown");
      if (rec_valid === 1'b1) begin
        assert (!$isunknown({rec_last, rec_data}))
        else fail("record beat holds unknown bits");
      end
    end

    // record beat holds until taken, unless the reset has reached it
    if (rec_held && core_reset_seen && core_low < 3) begin
      assert (rec_valid === 1'b1 && rec_data === held_data && rec_last === held_last)
      else fail("record beat changed before it was taken");
    end
    rec_held = rec_valid === 1'b1 && rec_ready !== 1'b1;
    held_data = rec_data;
    held_last = rec_last;

    // lane beat holds until taken, unless flushed by a reset
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_offer_held[lane] && !lane_flush) begin
        assert (lane_valid[lane] === 1'b1 && {lane_last[lane], lane_data[lane]} === lane_offer[lane])
        else fail($sformatf("lane%0d beat dropped before it was taken", lane));
      end
      lane_offer_held[lane] = lane_valid[lane] === 1'b1 && lane_ready[lane] !== 1'b1;
      lane_offer[lane] = {lane_last[lane], lane_data[lane]};
    end
  end

  // AXI port checks
  int axi_low = 0;
  int axi_high = 0;
  bit b_held = 1'b0;
  logic [1:0] held_bresp = '0;
  bit r_held = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;
  bit axi_reset_seen = 1'b0;
  bit aw_open = 1'b0;
  bit w_open = 1'b0;
  bit ar_open = 1'b0;
  int axi_activity = 0;

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b1) begin
      if (axi_high < 1000000)
        axi_high++;
      axi_low = 0;
    end else begin
      axi_low++;
      axi_high = 0;
    end
    if (axi_low >= 4)
      axi_reset_seen = 1'b1;

    // slave closed during its reset
    if (axi_low >= 4 || (axi_high >= 1 && axi_high <= 2)) begin
      assert ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b0)
      else fail("AXI ready or valid is high during the register reset");
    end
    if (axi_high > 2) begin
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      else fail("AXI ready or valid is unknown");
      if (s_axi_bvalid === 1'b1) begin
        assert (!$isunknown(s_axi_bresp))
        else fail("bresp is unknown");
      end
      if (s_axi_rvalid === 1'b1) begin
        assert (!$isunknown({s_axi_rresp, s_axi_rdata}))
        else fail("rresp or rdata is unknown");
      end
    end

    // responses hold until taken
    if (b_held && axi_reset_seen && axi_low < 3) begin
      assert (s_axi_bvalid === 1'b1 && s_axi_bresp === held_bresp)
      else fail("write response changed before it was taken");
    end
    if (r_held && axi_reset_seen && axi_low < 3) begin
      assert (s_axi_rvalid === 1'b1 && s_axi_rdata === held_rdata && s_axi_rresp === held_rresp)
      else fail("read response changed before it was taken");
    end
    b_held = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    held_bresp = s_axi_bresp;
    r_held = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;

    // one write and one read at a time
    if (aw_open) begin
      assert (s_axi_awready !== 1'b1)
      else fail("awready is high while a write is open");
    end
    if (w_open) begin
      assert (s_axi_wready !== 1'b1)
      else fail("wready is high while a write is open");
    end
    if (ar_open) begin
      assert (s_axi_arready !== 1'b1)
      else fail("arready is high while a read is open");
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      aw_open = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      w_open = 1'b1;
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      ar_open = 1'b1;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (!aw_open || !w_open)
        fail("write response without a full write");
      aw_open = 1'b0;
      w_open = 1'b0;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (!ar_open)
        fail("read response without a read");
      ar_open = 1'b0;
    end
    if (axi_low >= 4) begin
      aw_open = 1'b0;
      w_open = 1'b0;
      ar_open = 1'b0;
    end
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
      axi_activity = cycle;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run too long");
      finish_run();
    end
    if (cycle - lane_activity > STALL_LIMIT && cycle - record_activity > STALL_LIMIT
        && cycle - axi_activity > STALL_LIMIT) begin
      fail($sformatf("watchdog: no lane, record or AXI transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
  end

  // register model
  logic [31:0] shadow [0:1023];
  int b_seen = 0;
  int r_seen = 0;
  logic [31:0] write_random = 32'h7531_eca8;
  logic [31:0] read_random = 32'h8642_fdb9;

  function automatic bit is_rw(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == CUT_CHI2_ADDRESS || word == CUT_STUBS_ADDRESS || word == CUT_PT_ADDRESS
           || (word >= WINDOW_ADDRESS && word < WINDOW_ADDRESS + 64)
           || (word >= ETA_EDGE_ADDRESS && word < ETA_EDGE_ADDRESS + 60)
           || (word >= COS_ADDRESS && word < COS_ADDRESS + 256);
  endfunction

  function automatic bit is_ro(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ID_ADDRESS || word == STATUS_ADDRESS || word == CONFIG_ADDRESS;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == CUT_CHI2_ADDRESS || word == CUT_PT_ADDRESS)
      return 32'h0000_ffff;
    if (word == CUT_STUBS_ADDRESS)
      return 32'h0000_0007;
    if (word >= WINDOW_ADDRESS && word < WINDOW_ADDRESS + 64)
      return 32'h0000_00ff;
    if (word >= ETA_EDGE_ADDRESS && word < ETA_EDGE_ADDRESS + 60)
      return 32'h0000_ffff;
    if (word >= COS_ADDRESS && word < COS_ADDRESS + 256)
      return 32'h0000_0fff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == CUT_CHI2_ADDRESS)
      return 32'h0000_1e3c;
    if (word == CUT_STUBS_ADDRESS)
      return 32'd4;
    if (word == CUT_PT_ADDRESS)
      return 32'd64;
    if (word >= WINDOW_ADDRESS && word < WINDOW_ADDRESS + 64)
      return 32'(4 + 3 * int'(word[5:2]));
    if (word >= ETA_EDGE_ADDRESS && word < ETA_EDGE_ADDRESS + 60)
      return {16'b0, 16'(ETA_EDGE_RESET[(word - ETA_EDGE_ADDRESS) >> 2])};
    if (word >= COS_ADDRESS && word < COS_ADDRESS + 256)
      return 32'(COS_RESET[word[7:2]]);
    return 32'h0;
  endfunction

  function automatic logic [11:0] rw_address(input int index);
    if (index < 3)
      return CUT_CHI2_ADDRESS + 12'(4 * index);
    if (index < 19)
      return WINDOW_ADDRESS + 12'(4 * (index - 3));
    if (index < 34)
      return ETA_EDGE_ADDRESS + 12'(4 * (index - 19));
    return COS_ADDRESS + 12'(4 * (index - 34));
  endfunction

  localparam int RW_COUNT = 98;

  task automatic reset_shadow();
    for (int i = 0; i < 1024; i++)
      shadow[i] = reset_value(12'(4 * i));
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // AXI master, entered right after a rising edge of axi_clk
  // Requests change on the falling edge of clk, because a change made here on the rising edge reached the block on
  // that same edge in Verilator.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay, input bit random_ready,
                               output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit b_done;
    int edges;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    edges = 0;
    b_seen = -1;
    response = 2'bxx;
    while (!b_done) begin
      @(negedge clk);
      write_random = xorshift(write_random);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = !aw_done && edges >= aw_delay;
      s_axi_wvalid = !w_done && edges >= w_delay;
      s_axi_bready = random_ready ? write_random[3] : 1'b1;
      @(posedge axi_clk);
      edges++;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_bvalid === 1'b1 && b_seen < 0)
        b_seen = axi_cycle;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_done = 1'b1;
        response = s_axi_bresp;
      end
      if (edges > 200) begin
        fail($sformatf("AXI write to %03h timed out", address));
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_now(input logic [11:0] address, input int ar_delay, input bit random_ready,
                              output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    bit r_done;
    int edges;
    ar_done = 1'b0;
    r_done = 1'b0;
    edges = 0;
    r_seen = -1;
    data = 'x;
    response = 2'bxx;
    while (!r_done) begin
      @(negedge clk);
      read_random = xorshift(read_random);
      s_axi_araddr = address;
      s_axi_arvalid = !ar_done && edges >= ar_delay;
      s_axi_rready = random_ready ? read_random[5] : 1'b1;
      @(posedge axi_clk);
      edges++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1'b1;
      if (s_axi_rvalid === 1'b1 && r_seen < 0)
        r_seen = axi_cycle;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      if (edges > 200) begin
        fail($sformatf("AXI read of %03h timed out", address));
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // checked accesses against the register model
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, input bit random_ready);
    logic [1:0] response;
    logic [31:0] enable;
    @(posedge axi_clk);
    axi_write_now(address, data, strobe, aw_delay, w_delay, random_ready, response);
    if (is_rw(address)) begin
      if (response !== OKAY)
        fail($sformatf("write to %03h answered %b, expected OKAY", address, response));
      enable = strobe_mask(strobe) & field_mask(address);
      shadow[address[11:2]] = (shadow[address[11:2]] & ~enable) | (data & enable);
    end else if (response !== SLVERR) begin
      fail($sformatf("write to %03h answered %b, expected SLVERR", address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, input int ar_delay, input bit random_ready,
                               output logic [31:0] data);
    logic [1:0] response;
    logic [31:0] expected;
    @(posedge axi_clk);
    axi_read_now(address, ar_delay, random_ready, data, response);
    if (is_rw(address) || is_ro(address)) begin
      if (response !== OKAY)
        fail($sformatf("read of %03h answered %b, expected OKAY", address, response));
    end else begin
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %03h gave %h with %b, expected zero with SLVERR", address, data, response));
    end
    expected = shadow[address[11:2]];
    if ({address[11:2], 2'b00} == ID_ADDRESS)
      expected = ID_VALUE;
    if ({address[11:2], 2'b00} == CONFIG_ADDRESS)
      expected = CONFIG_VALUE;
    if ({address[11:2], 2'b00} == STATUS_ADDRESS) begin
      if (data[15:2] !== 14'b0)
        fail($sformatf("STATUS reads %h, bits 15:2 are not zero", data));
    end else if ((is_rw(address) || is_ro(address)) && data !== expected) begin
      fail($sformatf("register %03h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, 0, 1'b0, data);
  endtask

  task automatic check_all_registers();
    check_register(ID_ADDRESS);
    check_register(CONFIG_ADDRESS);
    for (int i = 0; i < RW_COUNT; i++)
      check_register(rw_address(i));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, 0, 1'b0, status);
  endtask

  task automatic check_status_idle(input int records);
    logic [31:0] status;
    repeat (8) @(posedge clk);
    read_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[31:16] !== 16'(records))
      fail($sformatf("STATUS reads %h when idle, expected ready, not busy and %0d records", status, records));
    else
      $display("cycle %0d: STATUS %h, idle with %0d records", cycle, status, records);
  endtask

  function automatic bit registers_at_reset();
    for (int i = 0; i < RW_COUNT; i++)
      if (shadow[rw_address(i) >> 2] != reset_value(rw_address(i)))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic restore_registers();
    logic [11:0] address;
    for (int i = 0; i < RW_COUNT; i++) begin
      address = rw_address(i);
      if (shadow[address >> 2] != reset_value(address))
        write_register(address, reset_value(address), 4'hf, 0, 0, 1'b0);
    end
  endtask

  // write with address and data offered apart, and noise on every bus whose valid is low
  task automatic write_apart(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                             input int delay, input int gap);
    bit aw_done;
    bit w_done;
    bit b_done;
    int edges;
    logic [1:0] response;
    logic [31:0] enable;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    edges = 0;
    response = 2'bxx;
    @(posedge axi_clk);
    while (!b_done) begin
      @(negedge clk);
      write_random = xorshift(write_random);
      s_axi_awvalid = !aw_done && edges >= (address_first ? 0 : delay);
      s_axi_wvalid = !w_done && edges >= (address_first ? delay : 0);
      s_axi_awaddr = s_axi_awvalid ? address : write_random[11:0];
      s_axi_wdata = s_axi_wvalid ? data : xorshift(write_random);
      s_axi_wstrb = s_axi_wvalid ? 4'hf : write_random[15:12];
      s_axi_bready = edges > delay;
      @(posedge axi_clk);
      edges++;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_done = 1'b1;
        response = s_axi_bresp;
      end
      if (edges > 200) begin
        fail($sformatf("AXI write to %03h with address and data apart timed out", address));
        finish_run();
      end
    end

    // drop every valid and keep the buses noisy until the next request
    repeat (gap) begin
      @(negedge clk);
      write_random = xorshift(write_random);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_awaddr = write_random[11:0];
      s_axi_wdata = xorshift(write_random);
      s_axi_wstrb = write_random[15:12];
      @(posedge axi_clk);
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;

    if (response !== OKAY)
      fail($sformatf("write to %03h with address and data %0d cycles apart answered %b", address, delay, response));
    enable = field_mask(address);
    shadow[address[11:2]] = (shadow[address[11:2]] & ~enable) | (data & enable);
  endtask

  // write and read of one register, the read offered offset cycles after the write
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input int offset,
                                output bit met);
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    old_value = shadow[address >> 2];
    @(posedge axi_clk);
    fork
      axi_write_now(address, data, 4'hf, offset < 0 ? -offset : 0, offset < 0 ? -offset : 0, 1'b0, write_response);
      axi_read_now(address, offset > 0 ? offset : 0, 1'b0, read_data, read_response);
    join
    shadow[address >> 2] = data & field_mask(address);
    met = r_seen == b_seen;
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("write or read of %03h answered an error when offered together", address));
    if (met) begin
      if (read_data !== old_value)
        fail($sformatf("read of %03h with rvalid on the edge of bvalid gave %h, expected the old %h", address,
                       read_data, old_value));
    end else if (r_seen > b_seen && read_data !== shadow[address >> 2]) begin
      fail($sformatf("read of %03h with rvalid after bvalid gave %h, expected the new %h", address, read_data,
                     shadow[address >> 2]));
    end else if (r_seen < b_seen && read_data !== old_value) begin
      fail($sformatf("read of %03h with rvalid before bvalid gave %h, expected the old %h", address, read_data,
                     old_value));
    end
  endtask

  // background register traffic that leaves every value as it is
  bit background_on = 1'b0;
  bit background_busy = 1'b0;
  int background_count = 0;
  logic [31:0] background_random = 32'h0f1e_2d3c;

  task automatic background_access();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] keep;
    logic [3:0] strobe;
    background_random = xorshift(background_random);
    address = rw_address(int'(background_random[31:8] % RW_COUNT));
    strobe = background_random[3:0];
    case (background_random[7:5])
      0, 1: read_register(address, 0, 1'b1, data);
      2, 3: begin
        // write the held value in the strobed bytes and noise everywhere else
        keep = strobe_mask(strobe) & field_mask(address);
        data = (shadow[address >> 2] & keep) | (xorshift(background_random) & ~keep);
        write_register(address, data, strobe, int'(background_random[9:8]), int'(background_random[11:10]), 1'b1);
      end
      4: read_register(background_random[4] ? ID_ADDRESS : CONFIG_ADDRESS, 0, 1'b1, data);
      5: read_register(STATUS_ADDRESS, 0, 1'b1, data);
      6: write_register(background_random[4] ? ID_ADDRESS : CONFIG_ADDRESS, background_random, 4'hf, 0, 0, 1'b1);
      default: read_register(12'h200 + 12'(background_random[15:8]), 0, 1'b1, data);
    endcase
    background_count++;
  endtask

  task automatic background_traffic();
    background_busy = 1'b1;
    while (background_on) begin
      background_access();
      repeat (int'(background_random[13:12])) @(posedge axi_clk);
    end
    background_busy = 1'b0;
  endtask

  task automatic start_background();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_busy)
      @(posedge axi_clk);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_records(input int limit);
    int start;
    start = cycle;
    while (rec_index < event_total) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d records after %0d cycles", rec_index - epoch_start_event,
                       event_total - epoch_start_event, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    wait_records(200000);
    if (lane_next[0] != lane_total[0] || lane_next[1] != lane_total[1])
      fail("lanes hold beats after the last record");
    wait_cycles(4);
    if (rec_valid !== 1'b0)
      fail("rec_valid is high after the last record");
  endtask

  // case: configure while idle, then hand the beats to the drivers
  task automatic start_case(input string name);
    read_case(name);
    if (case_writes > 0 || !registers_at_reset()) begin
      if (rec_index < event_total || lane_next[0] != lane_total[0] || lane_next[1] != lane_total[1])
        wait_idle();
      restore_registers();
      for (int i = 0; i < case_writes; i++)
        write_register(case_config[i][43:32], case_config[i][31:0], 4'hf, 0, 0, 1'b0);
    end
    @(negedge clk);
    append_case();
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_idle();
  endtask

  // resets
  task automatic wait_core_ready();
    logic [31:0] status;
    int start;
    start = cycle;
    status = '0;
    while (status[0] !== 1'b1) begin
      read_status(status);
      if (cycle - start > 1000) begin
        fail("STATUS never shows the core ready after reset");
        finish_run();
      end
    end
    wait_cycles(4);
    if (lane_ready !== 2'b11)
      fail($sformatf("lane ready is %b with the core ready and idle", lane_ready));
    $display("cycle %0d: core ready, lane ready rose %0d cycles after rst_n", cycle, ready_rise_cycles);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_shadow();
    wait_core_ready();
  endtask

  // begin a new stream of events after a core reset
  task automatic new_epoch();
    epoch_start_event = event_total;
    epoch_id++;
  endtask

  // figures
  function automatic real interval_average(input int first, input int last, input bit full_only,
                                           output int samples, output int worst);
    real sum;
    int gap;
    sum = 0.0;
    samples = 0;
    worst = 0;
    for (int e = first + 1; e <= last; e++) begin
      if (!full_only || (event_beats[0][e] == 256 && event_beats[1][e] == 256
                         && event_beats[0][e - 1] == 256 && event_beats[1][e - 1] == 256)) begin
        gap = rec_done_cycle[e] - rec_done_cycle[e - 1];
        sum += gap;
        samples++;
        if (gap > worst)
          worst = gap;
      end
    end
    return samples > 0 ? sum / samples : 0.0;
  endfunction

  task automatic report_latency();
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    if (worst_latency == 0)
      fail("no record latency was measured");
  endtask

  // runs
  task automatic test_workload();
    logic [31:0] status;
    real average;
    int samples;
    int worst;
    check_latency = 1'b1;
    start_case("workload");
    wait_cycles(600);
    read_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %h during traffic, busy bit clear", status));
    wait_idle();
    average = interval_average(epoch_start_event + 3, event_total - 1, 1'b0, samples, worst);
    $display("interval over %0d records: average %0.1f, worst %0d cycles", samples, average, worst);
    $display("FIGURE event_interval_cycles %0d", $rtoi(average + 0.5));
    report_latency();
    if (samples < 4)
      fail("too few records to measure the event interval");
    if (average > INTERVAL_LIMIT)
      fail($sformatf("event interval %0.1f cycles is over %0d", average, INTERVAL_LIMIT));
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_idle();
    real start_ns;
    check_latency = 1'b1;
    check_status_idle(0);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(start_ns));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (lane_ready !== 2'b11 || rec_valid !== 1'b0)
      fail("block not idle after the idle stretch");
    check_status_idle(0);
    run_case("idle");
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_partial();
    check_latency = 1'b1;
    run_case("partial");
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_backpressure();
    rec_mode = 1;
    rec_low_percent = 40;
    start_case("random");
    start_background();
    wait_idle();
    stop_background();
    rec_mode = 0;
    $display("%0d register accesses during traffic", background_count);
    check_all_registers();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_skew();
    real average;
    int samples;
    int worst;
    int second;
    check_latency = 1'b1;

    // full rate with unequal pass rates
    $display("skew: lanes at full rate");
    run_case("skew");
    average = interval_average(epoch_start_event + 1, event_total - 1, 1'b1, samples, worst);
    $display("full-rate interval over %0d pairs of full events: average %0.1f, worst %0d cycles", samples, average,
             worst);
    if (samples == 0)
      fail("case skew holds no two full events in a row, the full-rate interval cannot be measured");
    else
      $display("FIGURE unequal_rate_interval_cycles %0d", $rtoi(average + 0.5));
    if (samples > 0 && average > INTERVAL_LIMIT)
      fail($sformatf("full-rate interval %0.1f cycles is over %0d", average, INTERVAL_LIMIT));

    // skewed lanes with gaps
    $display("skew: lanes skewed up to 20 cycles with gaps");
    second = event_total;
    lane_gap_percent = 15;
    read_case("skew");
    @(negedge clk);
    append_case();
    skew_events(second, 20);
    wait_idle();
    lane_gap_percent = 0;
    $display("most beats held ahead of the other lane: %0d", most_ahead);
    if (most_ahead < LEAD_LIMIT)
      fail($sformatf("lanes were never %0d beats apart", LEAD_LIMIT));
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask


  task automatic test_partial_skew();
    check_latency = 1'b0;
    rec_mode = 1;
    rec_low_percent = 30;
    lane_gap_percent = 10;
    read_case("partial_skew");
    @(negedge clk);
    append_case();
    skew_events(epoch_start_event, LEAD_LIMIT);
    wait_idle();
    rec_mode = 0;
    lane_gap_percent = 0;
    $display("most beats held ahead of the other lane: %0d", most_ahead);
    if (most_ahead < LEAD_LIMIT)
      fail($sformatf("lanes were never %0d beats apart", LEAD_LIMIT));
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_jet_wrap();
    check_latency = 1'b1;
    run_case("jet_wrap");
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_axi_apart();
    logic [11:0] address;
    int address_first;
    int data_first;
    check_latency = 1'b1;

    // configure with address and data apart in both orders
    read_case("config");
    $display("axi_apart: %0d writes with address and data 2 to 6 cycles apart", case_writes);
    address_first = 0;
    data_first = 0;
    for (int i = 0; i < case_writes; i++) begin
      main_random = xorshift(main_random);
      write_apart(case_config[i][43:32], case_config[i][31:0], main_random[0], 2 + int'(main_random[10:8] % 5),
                  1 + int'(main_random[13:12]));
      if (main_random[0])
        address_first++;
      else
        data_first++;
    end
    $display("axi_apart: %0d with the address first, %0d with the data first", address_first, data_first);
    if (address_first == 0 || data_first == 0)
      fail("the writes did not cover both orders");
    check_all_registers();

    // run the case on that configuration
    @(negedge clk);
    append_case();
    wait_idle();
    report_latency();

    // back to the reset values the same way
    $display("axi_apart: reset values written back");
    for (int i = 0; i < RW_COUNT; i++) begin
      address = rw_address(i);
      if (shadow[address >> 2] != reset_value(address)) begin
        main_random = xorshift(main_random);
        write_apart(address, reset_value(address), main_random[0], 2 + int'(main_random[10:8] % 5),
                    1 + int'(main_random[13:12]));
      end
    end
    check_all_registers();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_reset_idle();
    logic [31:0] status;
    int release_cycle;
    check_latency = 1'b1;
    run_case("idle");
    check_status_idle(event_total - epoch_start_event);

    // let every unit fall quiet, then reset the core
    wait_cycles(300);
    if (lane_ready !== 2'b11 || rec_valid !== 1'b0)
      fail("block not idle before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted with the block idle", cycle);
    wait_cycles(12);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %h during the core reset, expected 0", status));

    // queue the next case behind the closed lanes
    lane_hold = 1'b1;
    read_case("reset_core_post");
    @(negedge clk);
    new_epoch();
    append_case();

    // offer its first beat in the first cycle after the release
    @(negedge clk);
    rst_n = 1'b1;
    lane_hold = 1'b0;
    release_cycle = cycle;
    wait_records(200000);
    if (lane_next[0] != lane_total[0] || lane_next[1] != lane_total[1])
      fail("lanes hold beats after the last record");
    $display("first beat after the core reset taken on edge %0d after rst_n rose",
             event_first_cycle[epoch_start_event] - release_cycle + 1);
    if (event_first_cycle[epoch_start_event] - release_cycle + 1 != 133)
      fail("first beat after the core reset not taken on edge 133");
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_short_after_full();
    check_latency = 1'b1;
    run_case("short_after_full");
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    logic [1:0] response;
    int start;
    int pre_records;
    int release_cycle;

    start_case("reset_core_pre");
    start_background();

    // hold the second record part way through its beats
    start = cycle;
    while (!(rec_index >= epoch_start_event + 1 && rec_beat == 2)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("the second record of reset_core_pre never started");
        finish_run();
      end
    end
    rec_mode = 2;

    // wait until an event is part way in at the lanes
    start = cycle;
    while (!(lane_last_event[0] >= 0 && !event_ended[lane_last_event[0]] && taken_count[0][lane_last_event[0]] > 0)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("no event part way in at the lanes for the core reset");
        finish_run();
      end
    end

    // assert the core reset while AXI traffic goes on
    @(negedge clk);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted in event %0d with beat %0d of a record on the port", cycle,
             lane_last_event[0] - epoch_start_event, rec_beat);
    wait_cycles(3);
    @(negedge clk);
    pre_records = rec_index - epoch_start_event;
    lane_flush = 1'b1;
    lane_hold = 1'b1;
    wait_cycles(20);
    stop_background();
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS reads %h during the core reset, ready bit set", status));
    $display("%0d complete records of reset_core_pre before the reset", pre_records);

    // prepare the next case while the core is held
    read_case("reset_core_post");
    restore_registers();
    for (int i = 0; i < case_writes; i++)
      write_register(case_config[i][43:32], case_config[i][31:0], 4'hf, 0, 0, 1'b0);
    @(negedge clk);
    new_epoch();
    append_case();
    lane_flush = 1'b0;
    rec_mode = 0;

    // release with a lane beat and a read offered on the same falling edge as rst_n
    @(posedge axi_clk);
    @(negedge clk);
    @(negedge clk);
    lane_hold = 1'b0;
    @(posedge axi_clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join_none
    axi_read_now(STATUS_ADDRESS, 0, 1'b0, status, response);
    if (response !== OKAY || status[15:2] !== 14'b0 || status[0] !== 1'b0)
      fail($sformatf("STATUS read right after the core reset gave %h with %b", status, response));
    start_background();
    check_latency = 1'b1;
    wait_idle();
    stop_background();
    if (taken_count[0][epoch_start_event] == 0)
      fail("no beat of reset_core_post taken");
    $display("first beat after the core reset taken on edge %0d after rst_n rose",
             event_first_cycle[epoch_start_event] - release_cycle + 1);
    $display("%0d register accesses around the reset", background_count);
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_reset_axi();
    int start;
    int clean_event;
    int first_changed;
    int edges;
    bit taken;
    logic [11:0] changed;
    changed = WINDOW_ADDRESS + 12'd20;

    start_case("reset_axi_pre");

    // wait until the lanes are part way through the second event
    start = cycle;
    while (!(lane_last_event[0] >= epoch_start_event + 1 && taken_count[0][lane_last_event[0]] > 40)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("reset_axi_pre never reached its second event");
        finish_run();
      end
    end

    // change a table entry, which leaves the events in the block undefined
    first_changed = rec_index;
    for (int e = rec_index; e < event_total; e++)
      record_exact[e] = 1'b0;
    write_register(changed, 32'h55, 4'hf, 0, 0, 1'b0);
    check_register(changed);

    // leave a read response and a write address open
    @(negedge clk);
    s_axi_araddr = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (!(s_axi_arvalid && s_axi_arready === 1'b1) && edges < 50);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = CUT_PT_ADDRESS;
    s_axi_awvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (!(s_axi_awvalid && s_axi_awready === 1'b1) && edges < 50);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    @(posedge axi_clk);
    if (s_axi_rvalid !== 1'b1)
      fail("read response not waiting before the register reset");

    // assert the register reset alone
    @(negedge clk);
    axi_rst_n = 1'b0;
    $display("cycle %0d: axi_rst_n asserted with a read response and a write address open", cycle);
    repeat (7) @(posedge axi_clk);
    @(negedge clk);
    clean_event = (lane_last_event[0] > lane_last_event[1] ? lane_last_event[0] : lane_last_event[1]) + 1;
    for (int e = clean_event; e < event_total; e++)
      record_exact[e] = 1'b1;
    $display("records of events %0d to %0d compared by event number only", first_changed - epoch_start_event,
             clean_event - 1 - epoch_start_event);

    // release with a read waiting in the first cycle
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    s_axi_araddr = changed;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge axi_clk);
      edges++;
      taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (edges > 50) begin
        fail("read after the register reset never taken");
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    $display("read after the register reset taken on edge %0d after axi_rst_n rose", edges);
    if (edges > 5)
      fail($sformatf("read after the register reset waited %0d edges", edges));
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (s_axi_rvalid !== 1'b1 && edges < 50);
    if (s_axi_rresp !== OKAY || s_axi_rdata !== reset_value(changed))
      fail($sformatf("read after the register reset gave %h with %b, expected the reset value %h", s_axi_rdata,
                     s_axi_rresp, reset_value(changed)));
    @(negedge clk);
    s_axi_rready = 1'b0;

    // every register back to its reset value while the core goes on
    reset_shadow();
    check_all_registers();
    wait_idle();
    start_case("reset_axi_post");
    check_all_registers();
    wait_idle();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_corner_cases();
    check_latency = 1'b1;
    start_case("saturation");
    start_case("peaks");
    start_case("same_word");
    wait_idle();
    report_latency();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] address;
    int collisions;
    int same_edge_offset;
    int delay;
    bit met;
    logic [11:0] unmapped [0:10];
    unmapped = '{12'h00c, 12'h01c, 12'h020, 12'h03c, 12'h0bc, 12'h0c0, 12'h0fc, 12'h200, 12'h210, 12'h7fc, 12'hffc};

    // reset values
    $display("registers: reset values");
    check_all_registers();
    check_status_idle(0);

    // byte strobes on every RW register
    $display("registers: byte strobes");
    for (int i = 0; i < RW_COUNT; i++) begin
      address = rw_address(i);
      for (int strobe = 0; strobe < 16; strobe++) begin
        main_random = xorshift(main_random);
        write_register(address, main_random, 4'(strobe), strobe % 3 == 1 ? 2 : 0, strobe % 3 == 2 ? 2 : 0,
                       strobe % 4 == 3);
        read_register(address, 0, strobe % 4 == 1, data);
      end
    end

    // low address bits ignored
    $display("registers: address bits 1:0");
    write_register(CUT_PT_ADDRESS + 12'd3, 32'h0000_1234, 4'hf, 0, 0, 1'b0);
    check_register(CUT_PT_ADDRESS + 12'd1);
    check_register(CUT_PT_ADDRESS + 12'd2);

    // read-only and unmapped addresses
    $display("registers: read-only and unmapped addresses");
    write_register(ID_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, 1'b0);
    write_register(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, 0, 0, 1'b0);
    write_register(CONFIG_ADDRESS, 32'h0000_0003, 4'hf, 0, 0, 1'b0);
    for (int i = 0; i < 11; i++) begin
      check_register(unmapped[i]);
      main_random = xorshift(main_random);
      write_register(unmapped[i], main_random, 4'hf, 0, 0, 1'b0);
    end
    check_all_registers();

    // write and read of one register at offsets around the same edge
    $display("registers: write and read of one register together");
    collisions = 0;
    same_edge_offset = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      address = offset[0] ? WINDOW_ADDRESS + 12'd28 : CUT_PT_ADDRESS;
      main_random = xorshift(main_random);
      data = main_random & field_mask(address);
      if (data == shadow[address >> 2])
        data = data ^ 32'h1;
      write_and_read(address, data, offset, met);
      if (met) begin
        collisions++;
        same_edge_offset = offset;
      end
      $display("  read offered %0d cycles after the write: bvalid edge %0d, rvalid edge %0d", offset, b_seen, r_seen);
    end
    if (collisions == 0)
      fail("no write and read of one register met on one edge");

    // flip every field bit of every RW register, read on the same edge
    // A byte that loads half a cycle before the bvalid edge is seen only by this read.
    $display("registers: write and read on one edge, every register, offset %0d", same_edge_offset);
    for (int i = 0; i < RW_COUNT; i++) begin
      address = rw_address(i);
      write_and_read(address, shadow[address >> 2] ^ field_mask(address), same_edge_offset, met);
      if (!met)
        fail($sformatf("write and read of %03h did not meet on one edge (bvalid edge %0d, rvalid edge %0d)", address,
                       b_seen, r_seen));
    end

    // address and data in either order
    $display("registers: address and data apart");
    for (delay = 1; delay <= 5; delay += 2) begin
      main_random = xorshift(main_random);
      write_register(CUT_CHI2_ADDRESS, main_random, 4'hf, delay, 0, 1'b0);
      check_register(CUT_CHI2_ADDRESS);
      main_random = xorshift(main_random);
      write_register(CUT_CHI2_ADDRESS, main_random, 4'hf, 0, delay, 1'b1);
      check_register(CUT_CHI2_ADDRESS);
    end

    // back to reset values, then the configured case
    restore_registers();
    check_all_registers();
    check_latency = 1'b1;
    run_case("config");
    check_all_registers();
    check_status_idle(event_total - epoch_start_event);
  endtask

  task automatic test_random();
    rec_mode = 1;
    rec_low_percent = 30;
    lane_gap_percent = 25;
    run_case("random");
    rec_mode = 0;
    lane_gap_percent = 0;
    check_status_idle(event_total - epoch_start_event);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random = xorshift(32'h1234_5678 ^ 32'(seed));
    lane_random[0] = xorshift(lane_random[0] ^ 32'(seed));
    lane_random[1] = xorshift(lane_random[1] ^ 32'(seed));
    rec_random = xorshift(rec_random ^ 32'(seed));
    background_random = xorshift(background_random ^ 32'(seed));
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "backpressure": test_backpressure();
      "skew": test_skew();
      "short_after_full": test_short_after_full();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "corner_cases": test_corner_cases();
      "registers": test_registers();
      "random": test_random();
      "partial_skew": test_partial_skew();
      "jet_wrap": test_jet_wrap();
      "axi_apart": test_axi_apart();
      "reset_idle": test_reset_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
