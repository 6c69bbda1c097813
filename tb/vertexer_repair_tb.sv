// Repair testbench of release 1.2
`timescale 1ns / 1ps

module vertexer_repair_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_STREAM = 96;
  localparam int MAX_QUEUE = 8192;
  localparam int LANE_PART_BEATS = 256;
  localparam int LATENCY_LIMIT = 520;
  localparam int LEAD_LIMIT = 8;
  localparam int GAP_EDGES = 136;
  localparam int CLEAR_EDGES = 132;
  localparam int RESET_CYCLES = 6;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

  // place the lead of 7
  localparam int LEAD_FIRST_EDGE = 134;
  localparam int LEAD_BEATS = 8;
  localparam int LEAD_WAIT_EDGES = 2000;

  // raise rec_ready after the stall
  localparam int STALL_RISE_EDGE = 1582;
  localparam int STALL_HELD_EVENTS = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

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

  // run the clocks
  real period_ns = 0.941;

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

  always @(posedge clk)
    cycle <= cycle + 1;

  // report the verdict
  string test_name = "";
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: PASS, no errors at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("run %s: FAIL, %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // hold the case files
  logic [99:0] case_lane [0:1][0:MAX_BEATS-1];
  logic [511:0] case_record [0:MAX_RECORDS-1];
  logic [31:0] case_counts [0:3];
  logic [31:0] case_first [0:0];
  logic [99:0] lane_file [0:MAX_BEATS-1];
  int case_events = 0;
  int case_beats [0:1] = '{0, 0};
  int event_first [0:1][0:MAX_RECORDS-1];
  int event_length [0:1][0:MAX_RECORDS-1];
  string case_folder = "tests/cases";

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
  task automatic read_case(input string name);
    string folder;
    int errors_before;
    int part;
    int events;
    errors_before = errors;
    folder = {case_folder, "/", name, "/"};
    foreach (case_counts[i])
      case_counts[i] = '1;
    case_first[0] = '1;
    require_file({folder, "counts.hex"});
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === '1 || case_counts[0] == 0 || case_counts[0] > MAX_RECORDS || case_counts[1] > MAX_BEATS
        || case_counts[2] > MAX_BEATS) begin
      fail($sformatf("case %s: counts.hex is short or out of range", name));
      finish_run();
    end
    if (case_counts[3] != 0)
      fail($sformatf("case %s: holds %0d register writes, and this bench runs at the reset values", name,
                     case_counts[3]));
    case_events = case_counts[0];
    case_beats[0] = case_counts[1];
    case_beats[1] = case_counts[2];

    // read the lanes and split them into events
    for (int lane = 0; lane < 2; lane++) begin
      foreach (lane_file[i])
        lane_file[i] = {1'b1, 99'b0};
      require_file($sformatf("%slane%0d.hex", folder, lane));
      $readmemh($sformatf("%slane%0d.hex", folder, lane), lane_file);
      part = 0;
      events = 0;
      for (int i = 0; i < MAX_BEATS; i++) begin
        case_lane[lane][i] = lane_file[i];
        if ((i < case_beats[lane]) != (lane_file[i][99:97] == 3'b000))
          fail($sformatf("case %s: lane%0d.hex does not hold %0d beats", name, lane, case_beats[lane]));
        if (i < case_beats[lane]) begin
          if (part == 0 && events < MAX_RECORDS)
            event_first[lane][events] = i;
          part++;
          if (lane_file[i][96] || part == LANE_PART_BEATS) begin
            if (events < MAX_RECORDS)
              event_length[lane][events] = part;
            part = 0;
            events++;
          end
        end
      end
      if (part != 0 || events != case_events)
        fail($sformatf("case %s: lane%0d splits into %0d events, not %0d", name, lane, events, case_events));
    end

    // read the records and the first event
    foreach (case_record[i])
      case_record[i] = {480'b0, 10'h3ff, 22'b0};
    require_file({folder, "records.hex"});
    require_file({folder, "first_event.hex"});
    $readmemh({folder, "records.hex"}, case_record);
    $readmemh({folder, "first_event.hex"}, case_first);
    for (int i = 0; i < MAX_RECORDS; i++)
      if ((i < case_events) != (case_record[i][31:22] == 10'b0))
        fail($sformatf("case %s: records.hex does not hold %0d records", name, case_events));
    if (case_first[0] !== 32'd0)
      fail($sformatf("case %s: its first event must be 0", name));
    if (errors > errors_before)
      finish_run();
    $display("case %s: %0d events, %0d and %0d beats", name, case_events, case_beats[0], case_beats[1]);
  endtask

  // keep the stream of offered events
  int stream_total = 0;
  int epoch_start = 0;
  logic [511:0] stream_record [0:MAX_STREAM-1];
  int stream_length [0:1][0:MAX_STREAM-1];
  logic [99:0] queue_beat [0:1][0:MAX_QUEUE-1];
  int queue_stream [0:1][0:MAX_QUEUE-1];
  bit queue_end [0:1][0:MAX_QUEUE-1];
  int queue_total [0:1] = '{0, 0};
  int queue_taken_edge [0:1][0:MAX_QUEUE-1];
  int stream_queue_first [0:1][0:MAX_STREAM-1];

  // note the timing of each event
  int taken_count [0:1][0:MAX_STREAM-1];
  bit lane_ended [0:1][0:MAX_STREAM-1];
  int lane_end_edge [0:1][0:MAX_STREAM-1];
  bit event_started [0:MAX_STREAM-1];
  bit event_ended [0:MAX_STREAM-1];
  int first_beat_edge [0:MAX_STREAM-1];
  int end_cycle [0:MAX_STREAM-1];
  int end_edge [0:MAX_STREAM-1];
  int record_end_cycle [0:MAX_STREAM-1];
  int record_end_edge [0:MAX_STREAM-1];

  task automatic append_event(input int case_event);
    int stream;
    stream = stream_total;
    if (stream >= MAX_STREAM) begin
      fail("stream is full");
      finish_run();
    end
    stream_record[stream] = case_record[case_event];
    stream_record[stream][15:0] = 16'(stream - epoch_start);
    taken_count[0][stream] = 0;
    taken_count[1][stream] = 0;
    lane_ended[0][stream] = 1'b0;
    lane_ended[1][stream] = 1'b0;
    event_started[stream] = 1'b0;
    event_ended[stream] = 1'b0;
    record_end_cycle[stream] = -1;
    record_end_edge[stream] = -1;
    for (int lane = 0; lane < 2; lane++) begin
      stream_length[lane][stream] = event_length[lane][case_event];
      stream_queue_first[lane][stream] = queue_total[lane];
      for (int i = 0; i < event_length[lane][case_event]; i++) begin
        if (queue_total[lane] >= MAX_QUEUE) begin
          fail("lane queue is full");
          finish_run();
        end
        queue_beat[lane][queue_total[lane]] = case_lane[lane][event_first[lane][case_event] + i];
        queue_stream[lane][queue_total[lane]] = stream;
        queue_end[lane][queue_total[lane]] = i == event_length[lane][case_event] - 1;
        queue_taken_edge[lane][queue_total[lane]] = -1;
        queue_total[lane]++;
      end
    end
    stream_total++;
  endtask

  task automatic append_events(input int first, input int last);
    for (int e = first; e <= last; e++)
      append_event(e);
  endtask

  // drive the lanes
  // Runs change the limits just after a rising edge, so that each beat is
  // offered from the falling edge that follows.
  bit driving = 1'b0;
  int lane_next [0:1] = '{0, 0};
  int lane_limit [0:1] = '{0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (driving && lane_next[lane] < lane_limit[lane] && lane_next[lane] < queue_total[lane]) begin
        lane_valid[lane] <= 1'b1;
        lane_last[lane] <= queue_beat[lane][lane_next[lane]][96];
        lane_data[lane] <= queue_beat[lane][lane_next[lane]][95:0];
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
      end
    end
  end

  task automatic release_lane(input int lane, input int stream);
    lane_limit[lane] = stream_queue_first[lane][stream] + stream_length[lane][stream];
  endtask

  task automatic release_through(input int stream);
    release_lane(0, stream);
    release_lane(1, stream);
  endtask

  task automatic release_all();
    lane_limit[0] = MAX_QUEUE;
    lane_limit[1] = MAX_QUEUE;
  endtask

  // Count the edges since each change of rst_n. release_count is the
  // number of the last edge that sampled rst_n high, counting from 1, and
  // reset_count counts the edges that sampled it low.
  int release_count = 0;
  int reset_count = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      release_count <= release_count + 1;
      reset_count <= 0;
    end else begin
      release_count <= 0;
      reset_count <= reset_count + 1;
    end
  end

  // number the edge now sampling, and count the edges since rst_n fell
  function automatic int this_edge();
    return rst_n === 1'b1 ? release_count + 1 : 0;
  endfunction

  function automatic int low_edges();
    return rst_n === 1'b1 ? 0 : reset_count + 1;
  endfunction

  bit in_reset = 1'b1;
  int beats_taken = 0;
  int activity_cycle = 0;
  int most_ahead = 0;
  int last_end_edge = -1;
  int offered_index [0:1] = '{-1, -1};
  int offered_edge [0:1] = '{-1, -1};

  // count the beats that a lane holds ahead of its partner
  function automatic int lead_of(input int lane);
    int other;
    int other_stream;
    int last_stream;
    int ahead;
    other = 1 - lane;
    ahead = 0;
    if (lane_next[other] < queue_total[other] && lane_next[lane] > 0) begin
      other_stream = queue_stream[other][lane_next[other]];
      last_stream = queue_stream[lane][lane_next[lane] - 1];
      if (last_stream >= other_stream && other_stream >= epoch_start) begin
        ahead = taken_count[lane][other_stream] - taken_count[other][other_stream];
        if (ahead < 0)
          ahead = 0;
        for (int s = other_stream + 1; s <= last_stream; s++)
          ahead += taken_count[lane][s];
      end
    end
    return ahead;
  endfunction

  // take beats and check the lanes
  always @(posedge clk) begin
    bit taken;
    int index;
    int stream;
    int ahead;
    for (int lane = 0; lane < 2; lane++) begin
      index = lane_next[lane];
      taken = lane_valid[lane] === 1'b1 && lane_ready[lane] === 1'b1;
      if (lane_valid[lane] === 1'b1 && offered_index[lane] != index) begin
        offered_index[lane] = index;
        offered_edge[lane] = this_edge();
      end
      if (taken && in_reset)
        fail($sformatf("lane%0d took a beat in the core reset or the memory clear", lane));
      if (taken && !in_reset) begin
        if (index >= queue_total[lane]) begin
          fail($sformatf("lane%0d took a beat that was never offered", lane));
          continue;
        end
        stream = queue_stream[lane][index];
        activity_cycle = cycle;
        beats_taken++;
        taken_count[lane][stream]++;
        queue_taken_edge[lane][index] = this_edge();
        if (!event_started[stream]) begin
          event_started[stream] = 1'b1;
          first_beat_edge[stream] = this_edge();
        end

        // check the part's end edge
        if (queue_end[lane][index]) begin
          if (this_edge() % 2 != 0)
            fail($sformatf("lane%0d took the end of its part of event %0d on odd edge %0d", lane,
                           stream - epoch_start, this_edge()));
          lane_ended[lane][stream] = 1'b1;
          lane_end_edge[lane][stream] = this_edge();
          if (lane_ended[1 - lane][stream]) begin
            event_ended[stream] = 1'b1;
            end_cycle[stream] = cycle;
            end_edge[stream] = this_edge();
            if (last_end_edge >= 0 && this_edge() - last_end_edge < GAP_EDGES)
              fail($sformatf("event %0d ended %0d edges after the event before", stream - epoch_start,
                             this_edge() - last_end_edge));
            last_end_edge = this_edge();
          end
        end
        lane_next[lane]++;
      end
    end

    // check the lead
    if (!in_reset)
      for (int lane = 0; lane < 2; lane++) begin
        ahead = lead_of(lane);
        if (ahead > most_ahead)
          most_ahead = ahead;
        if (ahead > LEAD_LIMIT)
          fail($sformatf("lane%0d was let %0d beats ahead of lane%0d", lane, ahead, 1 - lane));
      end
  end

  // drive rec_ready
  bit record_hold = 1'b1;
  int ready_low_cycle = 0;

  always @(negedge clk)
    rec_ready <= !record_hold;

  always @(posedge clk)
    if (rec_ready !== 1'b1)
      ready_low_cycle = cycle;

  // name the first differing field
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

  // check each record
  // The latency is bounded only where rec_ready stayed 1 from the event end
  // until the record had left.
  int rec_index = 0;
  int record_beat = 0;
  int worst_latency = 0;
  int latencies_checked = 0;
  int records_checked = 0;
  logic [511:0] record_got = '0;

  task automatic check_record();
    int stream;
    int latency;
    stream = rec_index;
    if (stream >= stream_total) begin
      fail($sformatf("record of event %0d arrived with no event left to report", record_got[15:0]));
      return;
    end
    record_end_cycle[stream] = cycle;
    record_end_edge[stream] = this_edge();
    if (!event_ended[stream]) begin
      fail($sformatf("record of event %0d ended before its event", stream - epoch_start));
    end else if (ready_low_cycle < end_cycle[stream]) begin
      latency = cycle - end_cycle[stream];
      latencies_checked++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record of event %0d ended %0d cycles after its event end", stream - epoch_start, latency));
    end
    if (record_got !== stream_record[stream]) begin
      fail($sformatf("record of event %0d differs in %s", stream - epoch_start,
                     record_field(record_got, stream_record[stream])));
      $display("  got      %h", record_got);
      $display("  expected %h", stream_record[stream]);
    end
    records_checked++;
    rec_index++;
  endtask

  // assemble records and check that beats hold
  bit rec_held = 1'b0;
  logic [127:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (rec_held && !in_reset && (rec_valid !== 1'b1 || rec_data !== held_data || rec_last !== held_last))
      fail("record beat changed before it was taken");
    rec_held = rec_valid === 1'b1 && rec_ready !== 1'b1;
    held_data = rec_data;
    held_last = rec_last;
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && !in_reset) begin
      activity_cycle = cycle;
      if (rec_last !== (record_beat == 3))
        fail($sformatf("rec_last is %b on beat %0d", rec_last, record_beat));
      record_got[128 * record_beat +: 128] = rec_data;
      if (record_beat == 3) begin
        record_beat = 0;
        check_record();
      end else begin
        record_beat++;
      end
    end
  end

  // check the ports around a core reset
  always @(posedge clk) begin
    if (low_edges() >= 3 || (this_edge() >= 1 && this_edge() <= CLEAR_EDGES)) begin
      if (lane_ready !== 2'b00)
        fail($sformatf("lane ready is %b during the core reset or the memory clear", lane_ready));
      if (low_edges() >= 3 && rec_valid !== 1'b0)
        fail("rec_valid is high during the core reset");
    end
    if (this_edge() > 3 && $isunknown({lane_ready, rec_valid}))
      fail("lane ready or rec_valid is unknown");
  end

  // check the axi_clk phase
  always @(posedge axi_clk)
    if (rst_n === 1'b1 && this_edge() % 2 != 0)
      fail($sformatf("axi_clk rose on odd edge %0d of the release", this_edge()));

  // stop a stalled run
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

  // note the edges of each read
  int read_address_edge = -1;
  int read_data_edge = -1;
  int reads_done = 0;
  logic [31:0] read_data;
  logic [1:0] read_response;

  always @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      read_address_edge = this_edge();
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      read_data_edge = this_edge();
      reads_done++;
      activity_cycle = cycle;
    end
  end

  task automatic start_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // drop arvalid and rready once taken
  task automatic follow_read(input int reads_before, input int address_before);
    if (s_axi_arvalid && read_address_edge != address_before)
      s_axi_arvalid = 1'b0;
    if (reads_done != reads_before)
      s_axi_rready = 1'b0;
  endtask

  // wait just past a rising edge
  task automatic settle();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) settle();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int reads_before;
    int address_before;
    int start;
    reads_before = reads_done;
    address_before = read_address_edge;
    start = cycle;
    start_read(address);
    while (reads_done == reads_before) begin
      settle();
      follow_read(reads_before, address_before);
      if (cycle - start > 200) begin
        fail($sformatf("read of %03h not answered", address));
        finish_run();
      end
    end
    follow_read(reads_before, address_before);
    data = read_data;
    if (read_response !== OKAY)
      fail($sformatf("read of %03h answered %b", address, read_response));
  endtask

  // wait for an edge of the release
  task automatic wait_edge(input int edge_number);
    while (release_count < edge_number)
      settle();
  endtask

  task automatic wait_ended(input int stream, input int limit);
    int start;
    start = cycle;
    while (!event_ended[stream]) begin
      settle();
      if (cycle - start > limit) begin
        fail($sformatf("event %0d has not ended after %0d cycles", stream - epoch_start, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_records(input int limit);
    int start;
    start = cycle;
    while (rec_index < stream_total) begin
      settle();
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d records after %0d cycles", rec_index - epoch_start, stream_total - epoch_start,
                       limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    wait_records(20000);
    wait_cycles(8);
    if (rec_valid !== 1'b0)
      fail("rec_valid is high after the last record");
  endtask

  task automatic wait_lanes_ready();
    int start;
    start = cycle;
    while (lane_ready !== 2'b11) begin
      settle();
      if (cycle - start > 1000) begin
        fail("lanes not ready 1000 cycles after the core reset");
        finish_run();
      end
    end
    activity_cycle = cycle;
    $display("cycle %0d: lanes ready after edge %0d of the release", cycle, release_count);
  endtask

  // Release rst_n just after an axi_clk edge, so that axi_clk rises on the
  // even edges of the release.
  task automatic release_core();
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic reset_all();
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    release_core();
    wait_lanes_ready();
  endtask

  // reset the core with the lanes stopped
  task automatic core_reset();
    driving = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns / 8.0);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    epoch_start = stream_total;
    rec_index = stream_total;
    record_beat = 0;
    last_end_edge = -1;
    most_ahead = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_next[lane] = queue_total[lane];
      lane_limit[lane] = queue_total[lane];
    end
    release_core();
    wait_lanes_ready();
    driving = 1'b1;
    $display("cycle %0d: core reset, events numbered from 0 again", cycle);
  endtask

  // check STATUS when idle
  task automatic check_status_idle();
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (status !== {16'(stream_total - epoch_start), 16'h0001})
      fail($sformatf("STATUS reads %h when idle, expected %h", status, {16'(stream_total - epoch_start), 16'h0001}));
    else
      $display("cycle %0d: STATUS %h, idle with %0d records", cycle, status, stream_total - epoch_start);
  endtask

  task automatic report_latency();
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    if (latencies_checked == 0)
      fail("no record latency was measured");
  endtask

  // Runs

  // A lane that took beats 1 to 7 on edges 134 to 140 of the release offers
  // its last beat from the odd edge 141. Taking it leaves the lane 8 ahead,
  // which is allowed, so it must be taken on edge 142.
  task automatic lead_phase(input int lane, input int case_event);
    int stream;
    int other;
    int first;
    bit in_time;
    other = 1 - lane;
    if (event_length[lane][case_event] != LEAD_BEATS) begin
      fail($sformatf("lead: case event %0d has %0d beats on lane%0d, not %0d", case_event,
                     event_length[lane][case_event], lane, LEAD_BEATS));
      finish_run();
    end
    stream = stream_total;
    append_event(case_event);
    first = stream_queue_first[lane][stream];
    wait_edge(LEAD_FIRST_EDGE - 1);
    if (release_count != LEAD_FIRST_EDGE - 1 || lane_valid !== 2'b00) begin
      fail($sformatf("lead: the lanes were not idle after edge %0d", LEAD_FIRST_EDGE - 1));
      finish_run();
    end
    release_lane(lane, stream);
    while (!lane_ended[lane][stream] && release_count < LEAD_FIRST_EDGE + LEAD_WAIT_EDGES)
      settle();

    // check the ordinary beats
    in_time = 1'b1;
    for (int i = 0; i < LEAD_BEATS - 1; i++)
      if (queue_taken_edge[lane][first + i] != LEAD_FIRST_EDGE + i) begin
        in_time = 1'b0;
        fail($sformatf("lead: lane%0d took beat %0d on edge %0d, expected %0d", lane, i + 1,
                       queue_taken_edge[lane][first + i], LEAD_FIRST_EDGE + i));
      end
    if (in_time)
      $display("lead: lane%0d took beats 1 to %0d on edges %0d to %0d, %0d ahead of lane%0d", lane,
               LEAD_BEATS - 1, LEAD_FIRST_EDGE, LEAD_FIRST_EDGE + LEAD_BEATS - 2, LEAD_BEATS - 1, other);

    // check the last beat
    if (!lane_ended[lane][stream]) begin
      fail($sformatf("lead: lane%0d's last beat at a lead of %0d, offered from edge %0d, still refused at edge %0d",
                     lane, LEAD_BEATS - 1, LEAD_FIRST_EDGE + LEAD_BEATS - 1, release_count));
      return;
    end
    $display("lead: lane%0d's last beat offered from edge %0d, taken on edge %0d, now %0d ahead", lane,
             LEAD_FIRST_EDGE + LEAD_BEATS - 1, lane_end_edge[lane][stream], lead_of(lane));
    if (lane_end_edge[lane][stream] != LEAD_FIRST_EDGE + LEAD_BEATS)
      fail($sformatf("lead: lane%0d's last beat at a lead of %0d taken on edge %0d, expected %0d", lane,
                     LEAD_BEATS - 1, lane_end_edge[lane][stream], LEAD_FIRST_EDGE + LEAD_BEATS));
    if (lead_of(lane) != LEAD_BEATS)
      fail($sformatf("lead: lane%0d is %0d ahead after its last beat, expected %0d", lane, lead_of(lane),
                     LEAD_BEATS));

    // end the event on the other lane
    release_lane(other, stream);
    wait_ended(stream, 2000);
    wait_idle();
    $display("lead: event ended on edge %0d, record checked", end_edge[stream]);
  endtask

  // A lane whose partner offers nothing takes 8 beats and is then held,
  // whether its next beat is an ordinary one or its last.
  task automatic lead_limit_phase(input int lane, input int case_event);
    int stream;
    int other;
    int start;
    string kind;
    other = 1 - lane;
    stream = stream_total;
    append_event(case_event);
    kind = stream_length[lane][stream] == LEAD_LIMIT + 1 ? "its last" : "an ordinary one";
    if (stream_length[lane][stream] <= LEAD_LIMIT) begin
      fail($sformatf("lead limit: case event %0d has only %0d beats on lane%0d", case_event,
                     stream_length[lane][stream], lane));
      finish_run();
    end
    release_lane(lane, stream);
    start = release_count;
    wait_edge(start + LEAD_LIMIT + 40);
    if (taken_count[lane][stream] != LEAD_LIMIT || lane_valid[lane] !== 1'b1)
      fail($sformatf("lead limit: lane%0d took %0d beats with lane%0d idle, expected %0d and the next one held", lane,
                     taken_count[lane][stream], other, LEAD_LIMIT));
    else
      $display("lead limit: lane%0d held at a lead of %0d for %0d edges, beat %0d being %s", lane, LEAD_LIMIT,
               release_count - queue_taken_edge[lane][stream_queue_first[lane][stream] + LEAD_LIMIT - 1],
               LEAD_LIMIT + 1, kind);

    // end the event on the other lane
    release_lane(other, stream);
    wait_ended(stream, 2000);
    wait_idle();
  endtask

  // Short events of 8 and 1 beats a lane, offered at full rate, must end
  // one admission period apart.
  task automatic short_events_phase();
    int first;
    int worst;
    int misses;
    read_case("repair_short_events");
    first = stream_total;
    append_events(0, case_events - 1);
    release_all();
    wait_ended(stream_total - 1, 20000);
    wait_idle();
    worst = 0;
    misses = 0;
    for (int s = first + 1; s < stream_total; s++) begin
      if (end_edge[s] - end_edge[s - 1] > worst)
        worst = end_edge[s] - end_edge[s - 1];
      if (end_edge[s] - end_edge[s - 1] != GAP_EDGES) begin
        misses++;
        fail($sformatf("short events: event %0d (%0d and %0d beats) ended %0d edges after the one before, expected %0d",
                       s - epoch_start, stream_length[0][s], stream_length[1][s], end_edge[s] - end_edge[s - 1],
                       GAP_EDGES));
      end
    end
    $display("short events: %0d of %0d event ends %0d edges after the one before, at most %0d",
             stream_total - first - 1 - misses, stream_total - first - 1, GAP_EDGES, worst);
    $display("FIGURE short_event_spacing_cycles %0d", worst);
  endtask

  task automatic test_lead_last();
    read_case("repair_lead_last");
    driving = 1'b1;
    record_hold = 1'b0;
    lead_phase(0, 0);
    core_reset();
    lead_phase(1, 1);
    core_reset();
    lead_limit_phase(0, 2);
    lead_limit_phase(1, 3);
    core_reset();
    short_events_phase();
    report_latency();
  endtask

  // Full events offered back to back while rec_ready is 0 fill the block,
  // and rec_ready rises for good once the fifth event's last beats are
  // refused. Each record whose event ends after that must end within 520
  // cycles.
  int stall_rise_edge = STALL_RISE_EDGE;

  task automatic test_stall_latency();
    int held;
    string note;
    read_case("repair_stall");
    record_hold = 1'b1;
    driving = 1'b1;
    append_events(0, case_events - 1);
    release_all();
    wait_edge(stall_rise_edge - 1);

    // check the stall
    held = 0;
    for (int s = epoch_start; s < stream_total; s++)
      if (event_ended[s])
        held++;
    $display("stall: %0d events ended by edge %0d, lanes %0d and %0d beats into event %0d", held, release_count,
             taken_count[0][epoch_start + held], taken_count[1][epoch_start + held], held);
    if (held != STALL_HELD_EVENTS || rec_index != epoch_start)
      fail($sformatf("stall: %0d events ended and %0d records sent before rec_ready rose, expected %0d and none", held,
                     rec_index - epoch_start, STALL_HELD_EVENTS));
    for (int lane = 0; lane < 2; lane++)
      if (lane_valid[lane] !== 1'b1 || lane_last[lane] !== 1'b1
          || queue_stream[lane][lane_next[lane]] != epoch_start + STALL_HELD_EVENTS
          || offered_index[lane] != lane_next[lane] || offered_edge[lane] > release_count)
        fail($sformatf("stall: lane%0d has not been refused the last beat of event %0d when rec_ready rises", lane,
                       STALL_HELD_EVENTS));
      else
        $display("stall: lane%0d offers the last beat of event %0d from edge %0d", lane, STALL_HELD_EVENTS,
                 offered_edge[lane]);
    record_hold = 1'b0;
    $display("stall: rec_ready rises after edge %0d", release_count);

    wait_ended(epoch_start + STALL_HELD_EVENTS, 2000);
    $display("stall: event %0d ended on edge %0d, %0d edges after rec_ready rose", STALL_HELD_EVENTS,
             end_edge[epoch_start + STALL_HELD_EVENTS], end_edge[epoch_start + STALL_HELD_EVENTS] - stall_rise_edge);
    wait_idle();
    for (int s = epoch_start; s < stream_total; s++) begin
      note = s < epoch_start + STALL_HELD_EVENTS ? ", rec_ready low after its end" : "";
      $display("stall: event %0d ended on edge %0d, record on edge %0d, %0d cycles after%s", s - epoch_start,
               end_edge[s], record_end_edge[s], record_end_cycle[s] - end_cycle[s], note);
    end
    report_latency();
  endtask

  // STATUS busy
  // A record waits on the port with rec_ready at 0 and nothing else in the
  // block. Its beat 3 is taken on edge T, a new event may start on edge F,
  // and STATUS is sampled on edge S.
  int busy_one_beat = 0;
  int busy_two_beat = 0;
  int busy_reads = 0;

  // pick a case event of one beat a lane, or of two on lane 0
  function automatic int busy_event(input bit two_beats);
    for (int e = two_beats ? busy_two_beat : busy_one_beat; e < case_events; e++)
      if (event_length[0][e] == (two_beats ? 2 : 1) && event_length[1][e] == 1) begin
        if (two_beats)
          busy_two_beat = e + 1;
        else
          busy_one_beat = e + 1;
        return e;
      end
    return -1;
  endfunction

  // give busy after an edge, or -1 where the rules leave it open
  function automatic int busy_after(input int edge_number, input int beat3_edge, input int start_edge);
    if (start_edge >= 0 && beat3_edge >= 0 && start_edge > beat3_edge && start_edge <= beat3_edge + 2)
      return 1;
    if (start_edge >= 0 && beat3_edge >= 0 && start_edge == beat3_edge + 3)
      return -1;
    return (beat3_edge >= 0 && edge_number < beat3_edge + 3) || (start_edge >= 0 && edge_number >= start_edge + 2);
  endfunction

  // name the edges of a step
  function automatic string step_edges(input int beat3_edge, input int start_edge, input int sample_edge);
    return $sformatf("T %s, F %s, S %0d", beat3_edge < 0 ? "none" : $sformatf("%0d", beat3_edge),
                     start_edge < 0 ? "none" : $sformatf("%0d", start_edge), sample_edge);
  endfunction

  // count the records sent by an edge
  function automatic int records_sent_by(input int edge_number);
    int count;
    count = 0;
    for (int s = epoch_start; s < stream_total; s++)
      if (record_end_edge[s] >= 0 && record_end_edge[s] <= edge_number)
        count++;
    return count;
  endfunction

  // Place beat 3 of the waiting record on an edge T of the parity asked
  // for, start an event start_offset edges after T (none at -1), and sample
  // STATUS sample_offset edges after T. With beat3_parity at -1 no record
  // waits, and the event starts on the next free edge F that its lane 0
  // part allows, the offsets counting from F.
  task automatic busy_step(input string what, input int beat3_parity, input int start_offset, input bit two_beats,
                           input int sample_offset);
    int base;
    int beat3_edge;
    int start_edge;
    int sample_edge;
    int waiting;
    int stream;
    int case_event;
    int reads_before;
    int address_before;
    int want_busy;
    logic [31:0] want;
    logic [31:0] status;
    waiting = rec_index;
    base = release_count + 6;
    if (beat3_parity >= 0 ? base % 2 != beat3_parity : base % 2 != two_beats)
      base++;
    beat3_edge = beat3_parity >= 0 ? base : -1;
    start_edge = start_offset >= 0 ? base + start_offset : -1;
    sample_edge = base + sample_offset;
    if (beat3_parity >= 0 && (waiting != stream_total - 1 || rec_valid !== 1'b1)) begin
      fail($sformatf("busy %s: the port does not hold the only record in the block", what));
      finish_run();
    end
    if (sample_edge % 2 != 0 || (start_edge >= 0 && !two_beats && start_edge % 2 != 0)
        || (start_edge >= 0 && two_beats && start_edge % 2 == 0)) begin
      fail($sformatf("busy %s: edges T %0d, F %0d and S %0d do not fit the lanes and axi_clk", what, beat3_edge,
                     start_edge, sample_edge));
      finish_run();
    end
    stream = -1;
    if (start_edge >= 0) begin
      case_event = busy_event(two_beats);
      if (case_event < 0) begin
        fail($sformatf("busy %s: the case has no event left with %0d beats on lane 0", what, two_beats ? 2 : 1));
        finish_run();
      end
      stream = stream_total;
      append_event(case_event);
    end

    // act on each edge
    reads_before = reads_done;
    address_before = read_address_edge;
    while (reads_done == reads_before) begin
      if (beat3_edge >= 0 && release_count == beat3_edge - 4)
        record_hold = 1'b0;
      if (beat3_edge >= 0 && release_count == beat3_edge)
        record_hold = 1'b1;
      if (stream >= 0 && release_count == start_edge - 1)
        release_through(stream);
      if (release_count == sample_edge - 3)
        start_read(STATUS_ADDRESS);
      settle();
      follow_read(reads_before, address_before);
      if (release_count > sample_edge + 20) begin
        fail($sformatf("busy %s: the STATUS read sampled on edge %0d was not answered", what, sample_edge));
        finish_run();
      end
    end
    follow_read(reads_before, address_before);
    status = read_data;
    busy_reads++;

    // check the edges
    if (beat3_edge >= 0 && record_end_edge[waiting] != beat3_edge)
      fail($sformatf("busy %s: beat 3 taken on edge %0d, not %0d", what, record_end_edge[waiting], beat3_edge));
    if (stream >= 0 && (!event_started[stream] || first_beat_edge[stream] != start_edge))
      fail($sformatf("busy %s: the event's first beat was not taken on edge %0d", what, start_edge));
    if (read_address_edge != sample_edge - 2 || read_data_edge != sample_edge + 2)
      fail($sformatf("busy %s: read address taken on edge %0d and response on %0d, expected %0d and %0d", what,
                     read_address_edge, read_data_edge, sample_edge - 2, sample_edge + 2));

    // check STATUS
    want_busy = busy_after(sample_edge - 1, beat3_edge, start_edge);
    want = {16'(records_sent_by(sample_edge - 2)), 14'b0, want_busy == 1, 1'b1};
    if (read_response !== OKAY)
      fail($sformatf("busy %s: STATUS read answered %b", what, read_response));
    else if (want_busy < 0 && status[31:16] === want[31:16] && status[0] === 1'b1)
      $display("busy %s, %s: STATUS %h, busy %b, which the rules leave open", what,
               step_edges(beat3_edge, start_edge, sample_edge), status, status[1]);
    else if (want_busy < 0 || status !== want)
      fail($sformatf("busy %s, %s: STATUS %h, expected %h", what, step_edges(beat3_edge, start_edge, sample_edge),
                     status, want));
    else
      $display("busy %s, %s: STATUS %h, busy %b as expected", what, step_edges(beat3_edge, start_edge, sample_edge),
               status, status[1]);

    // wait for the new record on the port
    if (stream >= 0) begin
      wait_ended(stream, 2000);
      while (rec_valid !== 1'b1)
        settle();
      wait_cycles(2);
    end
  endtask

  task automatic test_busy_gap();
    read_case("repair_busy");
    driving = 1'b1;
    record_hold = 1'b1;
    busy_step("first event from idle", -1, 0, 1'b0, 2);
    busy_step("event on T + 2, read on T + 4", 0, 2, 1'b0, 4);
    busy_step("event on T + 1, read on T + 3", 1, 1, 1'b0, 3);
    busy_step("event on T + 1 of two beats, read on T + 4", 0, 1, 1'b1, 4);
    busy_step("event on T + 2, read on T + 2", 0, 2, 1'b0, 2);
    busy_step("event on T + 2, read on T + 6", 0, 2, 1'b0, 6);
    busy_step("event on T + 1, read on T + 5", 1, 1, 1'b0, 5);
    busy_step("no event, read on T + 4", 0, -1, 1'b0, 4);
    busy_step("event from idle of two beats, read on F + 3", -1, 0, 1'b1, 3);
    busy_step("no event, read on T + 3", 1, -1, 1'b0, 3);
    wait_cycles(4);
    busy_step("event from idle, read on F + 2", -1, 0, 1'b0, 2);
    busy_step("no event, read on T + 5", 1, -1, 1'b0, 5);
    busy_step("event from idle of two beats, read on F + 5", -1, 0, 1'b1, 5);
    busy_step("no event, read on T + 2", 0, -1, 1'b0, 2);
    wait_cycles(4);
    busy_step("event from idle, read on F + 4", -1, 0, 1'b0, 4);
    busy_step("event on T + 3, read on T + 5", 1, 3, 1'b0, 5);
    record_hold = 1'b0;
    wait_idle();
    $display("busy: %0d STATUS reads judged", busy_reads);
  endtask

  // run the test
  initial begin
    lane_data[0] = '0;
    lane_data[1] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("rise_edge=%d", stall_rise_edge));
    $display("run %s: clk period %0.3f ns, cases from %s", test_name, period_ns, case_folder);
    reset_all();
    case (test_name)
      "lead_last": test_lead_last();
      "stall_latency": test_stall_latency();
      "busy_gap": test_busy_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // check that no record follows and STATUS is idle
    repeat (600) @(negedge clk);
    if (rec_index != stream_total || rec_valid !== 1'b0)
      fail("a record beat follows the last record of the run");
    check_status_idle();
    $display("run %s: %0d records checked, %0d beats taken", test_name, records_checked, beats_taken);
    finish_run();
  end

endmodule
