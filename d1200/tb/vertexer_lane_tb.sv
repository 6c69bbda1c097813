// Lane handshake testbench of the 1.2 GHz derivative
`timescale 1ns / 1ps

module vertexer_lane_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_STREAM = 64;
  localparam int MAX_QUEUE = 8192;
  localparam int MAX_CHANGES = 16;
  localparam int LANE_PART_BEATS = 256;
  localparam int LATENCY_LIMIT = 520;
  localparam int LEAD_LIMIT = 8;
  // one jet-search period of the derivative, 137 cycles
  localparam int GAP_EDGES = 137;
  localparam int CLEAR_EDGES = 132;
  localparam int RESET_CYCLES = 6;
  localparam int AXI_RESET_EDGES = 600;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;

  // The record of the event two before follows the end of its jet search by
  // a few cycles, so a last beat held for that search must be taken within
  // this many cycles of the record's first beat.
  localparam int SEARCH_SLACK = 4;

  // A last beat also waits until the association of the event before has
  // ended or has run for 168 cycles. A full event's association starts 79
  // edges after its event end, the 76 of the event sequence's histogram
  // drain and peak scan and the 3 in which the event passes into the block.
  // The age reaches the permission register on the next edge, and
  // last_ready on the one after.
  localparam int ASSOC_AGE_CYCLES = 168;
  localparam int FULL_ASSOC_START_EDGES = 79;
  localparam int AGE_PERMIT_EDGES = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CUT_PT_ADDRESS = 12'h018;
  localparam logic [11:0] SEED_MIN_ADDRESS = 12'h024;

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
  wire lane0_last_ready;
  wire lane1_last_ready;
  wire [1:0] lane_ready = {lane1_ready, lane0_ready};
  wire [1:0] lane_last_ready = {lane1_last_ready, lane0_last_ready};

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
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .lane0_valid      (lane_valid[0]),
    .lane0_last       (lane_last[0]),
    .lane0_data       (lane_data[0]),
    .lane0_ready      (lane0_ready),
    .lane0_last_ready (lane0_last_ready),
    .lane1_valid      (lane_valid[1]),
    .lane1_last       (lane_last[1]),
    .lane1_data       (lane_data[1]),
    .lane1_ready      (lane1_ready),
    .lane1_last_ready (lane1_last_ready),
    .rec_valid        (rec_valid),
    .rec_last         (rec_last),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run the clocks
  real period_ns = 0.833;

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
      $display("run %s: no errors at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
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

  // hold the case files
  logic [99:0] case_lane [0:1][0:MAX_BEATS-1];
  logic [511:0] case_record [0:MAX_RECORDS-1];
  logic [511:0] case_record_other [0:MAX_RECORDS-1];
  logic [47:0] case_write [0:MAX_RECORDS-1];
  logic [31:0] case_counts [0:3];
  logic [7:0] case_seed_min [0:1];
  logic [99:0] lane_file [0:MAX_BEATS-1];
  int case_events = 0;
  int case_beats [0:1] = '{0, 0};
  int case_writes = 0;
  int event_first [0:1][0:MAX_RECORDS-1];
  int event_length [0:1][0:MAX_RECORDS-1];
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

  // Fill every array with a marker before reading, so that a short file shows as marked lines.
  task automatic read_case(input string name);
    string folder;
    int errors_before;
    int part;
    int events;
    errors_before = errors;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (case_counts[i])
      case_counts[i] = '1;
    require_file({folder, "counts.hex"});
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === '1 || case_counts[0] == 0 || case_counts[0] > MAX_RECORDS || case_counts[1] > MAX_BEATS
        || case_counts[2] > MAX_BEATS || case_counts[3] > MAX_RECORDS) begin
      fail($sformatf("case %s: counts.hex is short or out of range", name));
      finish_run();
    end
    case_events = case_counts[0];
    case_beats[0] = case_counts[1];
    case_beats[1] = case_counts[2];
    case_writes = case_counts[3];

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

    // read both record files, the writes and the two thresholds
    foreach (case_record[i])
      case_record[i] = {480'b0, 10'h3ff, 22'b0};
    foreach (case_record_other[i])
      case_record_other[i] = {480'b0, 10'h3ff, 22'b0};
    foreach (case_write[i])
      case_write[i] = {4'hf, 44'b0};
    case_seed_min[0] = 'x;
    case_seed_min[1] = 'x;
    require_file({folder, "records.hex"});
    require_file({folder, "records_other.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "seed_min.hex"});
    $readmemh({folder, "records.hex"}, case_record);
    $readmemh({folder, "records_other.hex"}, case_record_other);
    if (case_writes > 0)
      $readmemh({folder, "config.hex"}, case_write);
    $readmemh({folder, "seed_min.hex"}, case_seed_min);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if ((i < case_events) != (case_record[i][31:22] == 10'b0))
        fail($sformatf("case %s: records.hex does not hold %0d records", name, case_events));
      if ((i < case_events) != (case_record_other[i][31:22] == 10'b0))
        fail($sformatf("case %s: records_other.hex does not hold %0d records", name, case_events));
    end
    for (int i = 0; i < case_writes; i++)
      if (case_write[i][47:44] != 4'b0)
        fail($sformatf("case %s: config.hex does not hold %0d writes", name, case_writes));
    if ($isunknown({case_seed_min[0], case_seed_min[1]}))
      fail($sformatf("case %s: seed_min.hex does not hold two thresholds", name));
    if (errors > errors_before)
      finish_run();
    $display("case %s: %0d events, %0d and %0d beats, JET_SEED_MIN %0d and %0d", name, case_events, case_beats[0],
             case_beats[1], case_seed_min[0], case_seed_min[1]);
  endtask

  // Stream of events in the order offered since the last core reset, each
  // a case event with the number that its record must carry
  int stream_total = 0;
  int epoch_start = 0;
  int stream_event [0:MAX_STREAM-1];
  int stream_number [0:MAX_STREAM-1];
  logic [99:0] queue_beat [0:1][0:MAX_QUEUE-1];
  int queue_stream [0:1][0:MAX_QUEUE-1];
  bit queue_end [0:1][0:MAX_QUEUE-1];
  int queue_total [0:1] = '{0, 0};
  int queue_taken_edge [0:1][0:MAX_QUEUE-1];
  int stream_queue_first [0:1][0:MAX_STREAM-1];

  // event timing, by stream event
  int taken_count [0:1][0:MAX_STREAM-1];
  bit lane_ended [0:1][0:MAX_STREAM-1];
  int lane_end_edge [0:1][0:MAX_STREAM-1];
  bit event_started [0:MAX_STREAM-1];
  bit event_ended [0:MAX_STREAM-1];
  int first_beat_cycle [0:MAX_STREAM-1];
  int first_beat_edge [0:MAX_STREAM-1];
  int end_cycle [0:MAX_STREAM-1];
  int end_edge [0:MAX_STREAM-1];
  int record_start [0:MAX_STREAM-1];
  int record_end [0:MAX_STREAM-1];
  int record_end_edge [0:MAX_STREAM-1];

  task automatic append_event(input int case_event, input int number);
    int stream;
    stream = stream_total;
    if (stream >= MAX_STREAM) begin
      fail("stream is full");
      finish_run();
    end
    stream_event[stream] = case_event;
    stream_number[stream] = number;
    taken_count[0][stream] = 0;
    taken_count[1][stream] = 0;
    lane_ended[0][stream] = 1'b0;
    lane_ended[1][stream] = 1'b0;
    event_started[stream] = 1'b0;
    event_ended[stream] = 1'b0;
    record_start[stream] = -1;
    record_end[stream] = -1;
    for (int lane = 0; lane < 2; lane++) begin
      stream_queue_first[lane][stream] = queue_total[lane];
      for (int i = 0; i < event_length[lane][case_event]; i++) begin
        if (queue_total[lane] >= MAX_QUEUE) begin
          fail("lane queue is full");
          finish_run();
        end
        queue_beat[lane][queue_total[lane]] = case_lane[lane][event_first[lane][case_event] + i];
        queue_stream[lane][queue_total[lane]] = stream;
        queue_end[lane][queue_total[lane]] = i == event_length[lane][case_event] - 1;
        queue_total[lane]++;
      end
    end
    stream_total++;
  endtask

  // Append case events first to last, numbered on from the stream's last
  task automatic append_events(input int first, input int last);
    for (int e = first; e <= last; e++)
      append_event(e, stream_total - epoch_start);
  endtask

  // Lane drivers
  // A lane offers its queue up to lane_limit, holding each beat until it is
  // taken. Tests change the controls between edges, after a rising edge.
  // With start_on_bvalid set, the next beat waits for bvalid, so that it is
  // taken on the edge after the one that completes a write.
  bit driving = 1'b0;
  int lane_next [0:1] = '{0, 0};
  int lane_limit [0:1] = '{0, 0};
  int lane_offered [0:1] = '{-1, -1};
  bit start_on_bvalid = 1'b0;

  always @(negedge clk) begin
    bit held;
    bit start;
    bit waited;
    waited = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      held = lane_valid[lane] === 1'b1 && lane_offered[lane] == lane_next[lane];
      start = lane_next[lane] < lane_limit[lane] && (!start_on_bvalid || s_axi_bvalid === 1'b1);
      if (driving && lane_next[lane] < queue_total[lane] && (held || start)) begin
        lane_valid[lane] <= 1'b1;
        lane_last[lane] <= queue_beat[lane][lane_next[lane]][96];
        lane_data[lane] <= queue_beat[lane][lane_next[lane]][95:0];
        lane_offered[lane] = lane_next[lane];
        waited |= !held && start_on_bvalid;
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
        lane_offered[lane] = -1;
      end
    end
    if (waited)
      start_on_bvalid = 1'b0;
  end

  // release a lane's queue up to the end of a stream event
  task automatic release_through(input int stream);
    for (int lane = 0; lane < 2; lane++)
      lane_limit[lane] = stream_queue_first[lane][stream] + event_length[lane][stream_event[stream]];
  endtask

  task automatic release_all();
    lane_limit[0] = MAX_QUEUE;
    lane_limit[1] = MAX_QUEUE;
  endtask

  // Edges since each change of rst_n, counted after each rising edge:
  // release_count is the number of the last edge that sampled rst_n high,
  // counting from 1, and reset_count the edges that sampled it low.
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

  // number of the edge now sampling, and edges since rst_n fell, this one included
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
  bit strict_256 = 1'b0;
  int held_256 [0:1] = '{0, 0};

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

  // Take beats on the edge at which valid, ready and, for a last beat, last_ready are 1
  always @(posedge clk) begin
    bit taken;
    bit ends;
    int index;
    int stream;
    int ahead;
    for (int lane = 0; lane < 2; lane++) begin
      index = lane_next[lane];
      ends = lane_valid[lane] && index < queue_total[lane] && queue_end[lane][index];
      taken = lane_valid[lane] === 1'b1 && lane_ready[lane] === 1'b1
              && (lane_last[lane] !== 1'b1 || lane_last_ready[lane] === 1'b1);

      // a beat that ends the lane's part needs the admission that last_ready shows
      if (ends && !in_reset && lane_last[lane] !== 1'b1) begin
        if (lane_ready[lane] === 1'b1 && lane_last_ready[lane] !== 1'b1)
          fail($sformatf("lane%0d ready is 1 for its 256th beat while last_ready is 0", lane));
        if (strict_256 && lane_last_ready[lane] === 1'b1 && lane_ready[lane] !== 1'b1)
          fail($sformatf("lane%0d refused its 256th beat with last_ready at 1", lane));
        if (!taken)
          held_256[lane]++;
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
        if (!event_started[stream]) begin
          event_started[stream] = 1'b1;
          first_beat_cycle[stream] = cycle;
          first_beat_edge[stream] = this_edge();
        end
        if (ends) begin
          if (this_edge() % 2 != 0)
            fail($sformatf("lane%0d took the end of its part of event %0d on odd edge %0d", lane,
                           stream - epoch_start, this_edge()));
          lane_ended[lane][stream] = 1'b1;
          lane_end_edge[lane][stream] = this_edge();
          if (lane_ended[1 - lane][stream]) begin
            event_ended[stream] = 1'b1;
            end_cycle[stream] = cycle;
            end_edge[stream] = this_edge();
          end
        end
        queue_taken_edge[lane][index] = this_edge();
        lane_next[lane]++;
      end
    end

    // the lead over the other lane stays within 8 beats
    if (!in_reset)
      for (int lane = 0; lane < 2; lane++) begin
        ahead = lead_of(lane);
        if (ahead > most_ahead)
          most_ahead = ahead;
        if (ahead > LEAD_LIMIT)
          fail($sformatf("lane%0d was let %0d beats ahead of lane%0d", lane, ahead, 1 - lane));
      end
  end

  // Hold rec_ready low while record_hold is set.
  bit record_hold = 1'b0;
  int ready_low_cycle = -1;

  always @(negedge clk)
    rec_ready <= !record_hold;

  always @(posedge clk)
    if (rec_ready !== 1'b1)
      ready_low_cycle = cycle;

  // JET_SEED_MIN over time: each change is the edge at which it takes effect
  int change_total = 0;
  int change_cycle [0:MAX_CHANGES-1];
  logic [7:0] change_value [0:MAX_CHANGES-1];
  logic [7:0] seed_min_now = 8'h00;

  task automatic note_change(input int at, input logic [7:0] value);
    if (change_total >= MAX_CHANGES) begin
      fail("too many threshold changes");
      finish_run();
    end
    change_cycle[change_total] = at;
    change_value[change_total] = value;
    change_total++;
    seed_min_now = value;
  endtask

  // Records of an event with the threshold at a value, from the case's two record files
  function automatic bit record_for(input int stream, input logic [7:0] value, output logic [511:0] record);
    int case_event;
    case_event = stream_event[stream];
    if (value == case_seed_min[0])
      record = case_record[case_event];
    else if (value == case_seed_min[1])
      record = case_record_other[case_event];
    else
      return 1'b0;
    record[15:0] = 16'(stream_number[stream]);
    return 1'b1;
  endfunction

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

  // Judge a record by the thresholds in force from its first beat to the
  // record's first beat on rec_data: the one in force at the first beat,
  // and any written in between, each for all eight slots.
  int rec_index = 0;
  int record_beat = 0;
  int current_start = -1;
  int worst_latency = 0;
  int records_checked = 0;
  int records_either = 0;
  logic [511:0] record_got = '0;

  task automatic check_record();
    int stream;
    int latency;
    logic [7:0] start_value;
    logic [511:0] want;
    logic [511:0] first_want;
    bit matched;
    int choices;
    stream = rec_index;
    if (stream >= stream_total) begin
      fail($sformatf("record of event %0d arrived with no event left to report", record_got[15:0]));
      return;
    end
    record_start[stream] = current_start;
    record_end[stream] = cycle;
    record_end_edge[stream] = this_edge();
    if (!event_ended[stream]) begin
      fail($sformatf("record of event %0d ended before its event", stream - epoch_start));
    end else begin
      latency = cycle - end_cycle[stream];
      if (ready_low_cycle < end_cycle[stream]) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("record of event %0d ended %0d cycles after its event", stream - epoch_start, latency));
      end
    end

    // thresholds in force over the record's interval
    start_value = case_seed_min[0];
    for (int c = 0; c < change_total; c++)
      if (change_cycle[c] < first_beat_cycle[stream])
        start_value = change_value[c];
    matched = 1'b0;
    choices = 1;
    if (!record_for(stream, start_value, first_want)) begin
      fail($sformatf("threshold %0d has no records in the case", start_value));
      return;
    end
    matched = record_got === first_want;
    for (int c = 0; c < change_total; c++)
      if (change_cycle[c] >= first_beat_cycle[stream] && change_cycle[c] <= record_start[stream]) begin
        if (!record_for(stream, change_value[c], want)) begin
          fail($sformatf("threshold %0d has no records in the case", change_value[c]));
          return;
        end
        if (want !== first_want)
          choices++;
        matched |= record_got === want;
      end
    if (choices > 1) begin
      records_either++;
      if (matched)
        $display("cycle %0d: record of event %0d took the threshold %s, changed inside its interval", cycle,
                 stream - epoch_start, record_got === first_want ? "from its first beat" : "set later");
    end
    if (!matched) begin
      fail($sformatf("record of event %0d differs in %s%s", stream - epoch_start, record_field(record_got, first_want),
                     choices > 1 ? " and matches no threshold of its interval" : ""));
      $display("  got      %h", record_got);
      $display("  expected %h", first_want);
    end
    records_checked++;
    rec_index++;
  endtask

  // assemble records, and hold the beat on the port until taken
  bit rec_held = 1'b0;
  logic [127:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (rec_held && !in_reset && (rec_valid !== 1'b1 || rec_data !== held_data || rec_last !== held_last))
      fail("record beat changed before it was taken");
    rec_held = rec_valid === 1'b1 && rec_ready !== 1'b1;
    held_data = rec_data;
    held_last = rec_last;
    if (rec_valid === 1'b1 && record_beat == 0 && current_start < 0)
      current_start = cycle;
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && !in_reset) begin
      activity_cycle = cycle;
      if (rec_last !== (record_beat == 3))
        fail($sformatf("rec_last is %b on beat %0d", rec_last, record_beat));
      record_got[128 * record_beat +: 128] = rec_data;
      if (record_beat == 3) begin
        record_beat = 0;
        check_record();
        current_start = -1;
      end else begin
        record_beat++;
      end
    end
  end

  // Both readies of both lanes are 0 from the reset's first cycle, the one
  // after the second edge since rst_n fell, until the memory clear is over.
  int first_cycle_checks = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_count == 2) begin
      first_cycle_checks++;
      if ({lane_ready, lane_last_ready} !== 4'b0)
        fail($sformatf("ready %b and last_ready %b in the core reset's first cycle", lane_ready, lane_last_ready));
    end
  end

  // The values sampled on an edge are those of the cycle before it.
  always @(posedge clk) begin
    if (low_edges() >= 3 || (this_edge() >= 1 && this_edge() <= CLEAR_EDGES)) begin
      if ({lane_ready, lane_last_ready} !== 4'b0)
        fail($sformatf("ready %b and last_ready %b during the core reset or the memory clear", lane_ready,
                       lane_last_ready));
      if (low_edges() >= 3 && rec_valid !== 1'b0)
        fail("rec_valid is high during the core reset");
    end
    if (this_edge() > 3 && $isunknown({lane_ready, lane_last_ready, rec_valid}))
      fail("a lane ready, last_ready or rec_valid is unknown");
  end

  // While ready_watch is set, both readies must be 1 on every edge.
  // A run sets it only where no rule can hold a beat.
  bit ready_watch = 1'b0;
  int ready_watched = 0;

  always @(posedge clk) begin
    if (ready_watch && !in_reset) begin
      ready_watched++;
      if (lane_ready !== 2'b11)
        fail($sformatf("ready %b where no rule holds a beat (edge %0d)", lane_ready, this_edge()));
    end
  end

  // AXI readies and valids stay closed during the register reset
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
    if (axi_low >= 3 || (axi_high >= 1 && axi_high <= 3)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid is high during the register reset");
    end
  end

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

  // AXI master, requests changed on the falling edge of clk
  // The write's edge is the axi_clk edge that raises bvalid, two clk edges
  // before the edge that first samples it high.
  int write_edge = -1;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output int edges);
    bit address_done;
    bit data_done;
    bit response_done;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    response = 2'bxx;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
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
        write_edge = cycle - 2;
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

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int edges);
    bit address_done;
    bit response_done;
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
  task automatic write_seed_min(input logic [7:0] value);
    logic [1:0] response;
    int edges;
    axi_write(SEED_MIN_ADDRESS, {24'h5a5a5a, value}, response, edges);
    if (response !== OKAY)
      fail($sformatf("write of %0d to JET_SEED_MIN answered %b", value, response));
    note_change(write_edge, value);
    $display("cycle %0d: JET_SEED_MIN written to %0d, in force from edge %0d", cycle, value, write_edge);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    int edges;
    axi_read(address, data, response, edges);
    if (response !== OKAY || data !== expected)
      fail($sformatf("read of %03h gave %h with %b, expected %h with OKAY", address, data, response, expected));
  endtask

  // apply config.hex, the threshold's writes noted as changes
  task automatic configure();
    logic [1:0] response;
    int edges;
    for (int i = 0; i < case_writes; i++) begin
      axi_write(case_write[i][43:32], case_write[i][31:0], response, edges);
      if (response !== OKAY)
        fail($sformatf("write to %03h answered %b", case_write[i][43:32], response));
      if (case_write[i][43:34] == SEED_MIN_ADDRESS[11:2])
        note_change(write_edge, case_write[i][7:0]);
    end
  endtask

  // waits, each left just after a rising edge
  task automatic settle();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) settle();
  endtask

  task automatic wait_ended(input int stream);
    while (!event_ended[stream])
      settle();
  endtask

  task automatic wait_first_beat(input int stream);
    while (!event_started[stream])
      settle();
  endtask

  task automatic wait_records(input int count);
    while (rec_index < epoch_start + count)
      settle();
  endtask

  task automatic wait_record_start(input int stream);
    while (!(rec_index > stream || (rec_index == stream && current_start >= 0)))
      settle();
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
  endtask

  // the first even edge at or after an edge number
  function automatic int even_from(input int edge_number);
    return edge_number + edge_number % 2;
  endfunction

  // apply both resets
  task automatic reset_all();
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    in_reset = 1'b0;
    wait_lanes_ready();
    $display("cycle %0d: lanes ready on edge %0d of the release", cycle, release_count);
  endtask

  // Pull rst_n low at the next falling edge and hold it for RESET_CYCLES,
  // with the monitors stopped from the edge after which the reset acts.
  task automatic core_reset_now();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns / 8.0);
    in_reset = 1'b1;
    $display("cycle %0d: rst_n low for two edges, the core reset acts", cycle);
    repeat (RESET_CYCLES - 2) @(negedge clk);
  endtask

  // start a new stream after the core reset, the lanes at its first beats
  task automatic new_epoch();
    epoch_start = stream_total;
    rec_index = stream_total;
    record_beat = 0;
    current_start = -1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_next[lane] = queue_total[lane];
      lane_limit[lane] = queue_total[lane];
    end
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // events of the stream whose beats the lanes may offer
  function automatic int released_events();
    int count;
    count = epoch_start;
    for (int s = epoch_start; s < stream_total; s++)
      if (lane_limit[0] >= stream_queue_first[0][s] + event_length[0][stream_event[s]]
          && lane_limit[1] >= stream_queue_first[1][s] + event_length[1][stream_event[s]])
        count = s + 1;
    return count;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    while (rec_index < released_events()) begin
      settle();
      if (cycle - start > 100000) begin
        fail($sformatf("%0d of %0d records after 100000 cycles", rec_index - epoch_start,
                       released_events() - epoch_start));
        finish_run();
      end
    end
    wait_cycles(8);
    if (rec_valid !== 1'b0)
      fail("rec_valid is high after the last record");
  endtask

  task automatic report_latency();
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    if (worst_latency == 0)
      fail("no record latency was measured");
  endtask

  // check that a last beat was taken on an expected edge
  task automatic expect_end_edge(input string what, input int stream, input int expected_edge);
    for (int lane = 0; lane < 2; lane++)
      if (queue_beat[lane][stream_queue_first[lane][stream] + event_length[lane][stream_event[stream]] - 1][96]
          && lane_end_edge[lane][stream] != expected_edge)
        fail($sformatf("%s: lane%0d's last beat of event %0d taken on edge %0d, expected %0d", what, lane,
                       stream - epoch_start, lane_end_edge[lane][stream], expected_edge));
    $display("%s: event %0d ended on edge %0d", what, stream - epoch_start, end_edge[stream]);
  endtask

  // Runs

  // A last beat on both lanes stays offered through a core reset timed so
  // that the permission would have risen in the reset's first cycle, and is
  // taken after the memory clear as the first event of the new stream.
  task automatic test_reset_hold();
    int predicted;
    int fall_after;
    int checks_before;
    read_case("lane_reset_hold");
    configure();
    driving = 1'b1;

    // calibrate, the held beat taken on the first even edge GAP_EDGES or more after the end before
    append_events(0, 1);
    release_through(0);
    wait_ended(0);
    release_through(1);
    predicted = even_from(end_edge[0] + GAP_EDGES);
    wait_ended(1);
    expect_end_edge("gap", 1, predicted);
    wait_idle();

    // the same once more, with the reset placed on the held beat
    wait_cycles(200);
    append_events(0, 1);
    release_through(2);
    wait_ended(2);
    release_through(3);
    predicted = even_from(end_edge[2] + GAP_EDGES);
    fall_after = predicted - 3;
    $display("cycle %0d: event 2 ended on edge %0d, its successor's last beats would be taken on edge %0d", cycle,
             end_edge[2], predicted);
    while (release_count < fall_after)
      settle();
    if (release_count != fall_after || lane_valid !== 2'b11 || lane_last !== 2'b11 || event_started[3]) begin
      fail($sformatf("the held beats were not offered when the reset was due (edge %0d)", release_count));
      finish_run();
    end
    checks_before = first_cycle_checks;
    core_reset_now();
    if (lane_ended[0][3] || lane_ended[1][3])
      fail("a held last beat was taken on the reset's first two edges");
    if (lane_valid !== 2'b11 || lane_last !== 2'b11)
      fail("the lanes stopped offering their last beats in the reset");

    // keep offering the same beats as event 0 of the next stream
    new_epoch();
    append_events(1, 3);
    release_all();
    release_core();
    wait_ended(epoch_start);
    $display("held beats taken on edge %0d of the release", end_edge[epoch_start]);
    if (end_edge[epoch_start] != even_from(CLEAR_EDGES + 1))
      fail($sformatf("held last beats taken on edge %0d of the release, expected %0d", end_edge[epoch_start],
                     even_from(CLEAR_EDGES + 1)));
    wait_idle();
    if (first_cycle_checks != checks_before + 1)
      fail("the reset's first cycle was not checked");
    report_latency();
  endtask

  // A last beat refused under GAP_EDGES edges since the previous event end, on an
  // odd edge and while the jet search of the event two before runs, and
  // taken on the first edge at which all three hold
  task automatic test_admission();
    int next_edge;
    int offered_edge;
    int gap_edges;
    int gap_edge;
    int age_edge;
    int refused;
    read_case("lane_admission");
    configure();
    driving = 1'b1;
    append_events(0, 7);

    // follow an event at once, the last beats held for the gap
    release_through(0);
    wait_ended(0);
    release_through(1);
    wait_ended(1);
    expect_end_edge("gap", 1, even_from(end_edge[0] + GAP_EDGES));
    wait_idle();
    wait_cycles(200);

    // check the parity, with last_ready at 1 only ahead of even edges once every other condition is met
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      next_edge = release_count + 1;
      if (lane_last_ready !== (next_edge % 2 == 0 ? 2'b11 : 2'b00))
        fail($sformatf("last_ready %b in the cycle before edge %0d", lane_last_ready, next_edge));
    end
    while ((release_count + 1) % 2 == 0)
      settle();
    offered_edge = release_count + 1;
    release_through(2);
    wait_ended(2);
    $display("parity: last beats offered before odd edge %0d, taken on edge %0d", offered_edge, end_edge[2]);
    if (end_edge[2] != offered_edge + 1)
      fail($sformatf("last beats offered before odd edge %0d taken on edge %0d", offered_edge, end_edge[2]));
    wait_idle();
    wait_cycles(200);
    while ((release_count + 1) % 2 != 0)
      settle();
    offered_edge = release_count + 1;
    release_through(3);
    wait_ended(3);
    $display("parity: last beats offered before even edge %0d, taken on edge %0d", offered_edge, end_edge[3]);
    if (end_edge[3] != offered_edge)
      fail($sformatf("last beats offered before even edge %0d taken on edge %0d", offered_edge, end_edge[3]));
    wait_idle();
    wait_cycles(200);

    // hold the last beats right behind a full event past the gap, until its association has run 168 cycles
    release_through(4);
    wait_ended(4);
    release_through(5);
    gap_edge = even_from(end_edge[4] + GAP_EDGES);
    age_edge = even_from(end_edge[4] + FULL_ASSOC_START_EDGES + ASSOC_AGE_CYCLES + AGE_PERMIT_EDGES);
    if (age_edge < gap_edge)
      age_edge = gap_edge;
    refused = 0;
    while (!event_ended[5]) begin
      @(negedge clk);
      #(period_ns / 8.0);
      next_edge = release_count + 1;
      if (next_edge % 2 == 0 && next_edge >= gap_edge && next_edge < age_edge) begin
        if (lane_valid !== 2'b11 || lane_last !== 2'b11)
          fail($sformatf("the last beats of event 5 were not offered before edge %0d", next_edge));
        else if (lane_last_ready !== 2'b00)
          fail($sformatf("last_ready %b before edge %0d, inside the association's 168 cycles", lane_last_ready,
                         next_edge));
        else
          refused++;
      end
      if (next_edge > age_edge + 400) begin
        fail($sformatf("the last beats of event 5 not taken by edge %0d", next_edge));
        finish_run();
      end
    end
    $display("age: event 4 ended on edge %0d, the gap allows edge %0d and its association's age edge %0d, %s",
             end_edge[4], gap_edge, age_edge, $sformatf("last beats refused on %0d even edges", refused));
    if (refused != (age_edge - gap_edge) / 2)
      fail($sformatf("last beats refused on %0d even edges from edge %0d, expected %0d", refused, gap_edge,
                     (age_edge - gap_edge) / 2));
    expect_end_edge("gap after a full event", 5, age_edge);

    // hold a last beat two events behind a full one until the full event's jet search ends
    release_through(6);
    wait_ended(6);
    release_all();
    wait_idle();
    gap_edges = end_edge[6] - end_edge[5];
    $display("search: event 6 ended %0d edges after event 5, and event 4's record began %0d cycles after that",
             gap_edges, record_start[4] - end_cycle[6]);
    if (gap_edges <= GAP_EDGES + 1)
      fail($sformatf("event 6's last beats were held only %0d edges, not by the jet search of event 4", gap_edges));
    if (end_cycle[6] < record_start[4] - SEARCH_SLACK || end_cycle[6] > record_start[4] + SEARCH_SLACK)
      fail($sformatf("event 6's last beats taken at cycle %0d, and event 4's record began at cycle %0d", end_cycle[6],
                     record_start[4]));
    report_latency();
  endtask

  // A lane's 256th beat ends its part without last, refused while the
  // admission does not hold, and the next beat starts the next event.
  task automatic test_beat_256();
    int first_edge;
    read_case("lane_beat_256");
    configure();
    driving = 1'b1;
    strict_256 = 1'b1;
    append_events(0, 12);

    // records held back keep the jet search of event 2 from running, so event 4 ends at 256 only once they leave
    record_hold = 1'b1;
    release_through(5);
    while (held_256[0] < 50 || held_256[1] < 50)
      settle();
    $display("cycle %0d: the 256th beats of event 4 refused for 50 cycles with records held, last_ready %b",
             cycle, lane_last_ready);
    record_hold = 1'b0;
    wait_ended(4);
    $display("event 4: 256th beats taken on edges %0d and %0d, refused for %0d and %0d cycles",
             lane_end_edge[0][4], lane_end_edge[1][4], held_256[0], held_256[1]);
    wait_idle();
    wait_cycles(200);

    // lane 1 ends with last at 100 under the gap, lane 0 at 256
    held_256 = '{0, 0};
    release_through(6);
    wait_ended(6);
    release_through(8);
    wait_ended(7);
    $display("event 7: lane 1's last beat taken on edge %0d, lane 0's 256th on edge %0d, refused for %0d cycles",
             lane_end_edge[1][7], lane_end_edge[0][7], held_256[0]);
    if (lane_end_edge[1][7] != even_from(end_edge[6] + GAP_EDGES))
      fail($sformatf("lane 1's last beat of event 7 taken on edge %0d, expected %0d", lane_end_edge[1][7],
                     even_from(end_edge[6] + GAP_EDGES)));
    wait_idle();
    wait_cycles(200);

    // 256 beats on both lanes from an even and then an odd edge, the 256th refused only on an odd edge
    for (int round = 0; round < 2; round++) begin
      held_256 = '{0, 0};
      while ((release_count + 1) % 2 != round)
        settle();
      release_through(10 + 2 * round);
      wait_ended(9 + 2 * round);
      first_edge = first_beat_edge[9 + 2 * round];
      $display("event %0d: first beats on edge %0d, 256th on edge %0d, refused for %0d and %0d cycles",
               9 + 2 * round, first_edge, end_edge[9 + 2 * round], held_256[0], held_256[1]);
      if (end_edge[9 + 2 * round] != even_from(first_edge + 255))
        fail($sformatf("event %0d began on edge %0d and its 256th beats were taken on edge %0d, expected %0d",
                       9 + 2 * round, first_edge, end_edge[9 + 2 * round], even_from(first_edge + 255)));
      wait_idle();
      wait_cycles(200);
    end
    report_latency();
  endtask

  // Short events right behind full ones, each record within 520 cycles
  task automatic test_short_after_full();
    int latency;
    read_case("lane_short_after_full");
    configure();
    driving = 1'b1;
    append_events(0, case_events - 1);
    release_all();
    wait_idle();
    for (int s = 0; s < stream_total; s++) begin
      latency = record_end[s] - end_cycle[s];
      $display("event %0d: %0d and %0d beats, ended %0d edges after the one before, record %0d cycles after",
               s, event_length[0][s], event_length[1][s], s == 0 ? 0 : end_edge[s] - end_edge[s - 1], latency);
    end
    report_latency();
  endtask

  // A last beat held for the gap while the other lane runs 8 beats ahead
  task automatic test_last_held();
    int other_taken;
    read_case("lane_last_held");
    configure();
    driving = 1'b1;
    append_events(0, 4);
    for (int round = 0; round < 2; round++) begin
      int short_lane;
      short_lane = round;
      release_through(2 * round);
      wait_ended(2 * round);
      release_through(2 * round + 1);
      while (!lane_ended[short_lane][2 * round + 1]) begin
        other_taken = taken_count[1 - short_lane][2 * round + 1];
        settle();
      end
      $display("lane%0d's last beat taken on edge %0d with lane%0d %0d beats in, %0d of them ahead", short_lane,
               lane_end_edge[short_lane][2 * round + 1], 1 - short_lane, other_taken,
               other_taken - (event_length[short_lane][2 * round + 1] - 1));
      if (lane_end_edge[short_lane][2 * round + 1] != even_from(end_edge[2 * round] + GAP_EDGES))
        fail($sformatf("lane%0d's last beat taken on edge %0d, expected %0d", short_lane,
                       lane_end_edge[short_lane][2 * round + 1], even_from(end_edge[2 * round] + GAP_EDGES)));
      if (other_taken != event_length[short_lane][2 * round + 1] - 1 + LEAD_LIMIT)
        fail($sformatf("lane%0d took %0d beats while lane%0d's last beat was held, expected %0d", 1 - short_lane,
                       other_taken, short_lane, event_length[short_lane][2 * round + 1] - 1 + LEAD_LIMIT));
      wait_ended(2 * round + 1);
    end
    release_all();
    wait_idle();
    $display("most beats held ahead of the other lane: %0d", most_ahead);
    if (most_ahead != LEAD_LIMIT)
      fail($sformatf("lanes were at most %0d beats apart, expected %0d", most_ahead, LEAD_LIMIT));
    report_latency();
  endtask

  // One lane ends its part first and then offers nothing while the other
  // runs on, once for each lane. Neither lane is ahead, no beat waits for
  // the next event and the admission holds, so both readies stay 1 from the
  // first beat until well after the event's end.
  task automatic test_ended_first();
    int stream;
    int watched_before;
    read_case("lane_last_held");
    configure();
    driving = 1'b1;

    // events (3, 40) and (40, 3), each after a full gap
    append_events(1, 1);
    append_events(3, 3);
    for (int round = 0; round < 2; round++) begin
      stream = epoch_start + round;
      watched_before = ready_watched;
      wait_cycles(GAP_EDGES + 8);
      release_through(stream);
      wait_first_beat(stream);
      ready_watch = 1'b1;
      wait_ended(stream);
      wait_cycles(16);
      ready_watch = 1'b0;
      $display("lane%0d ended on edge %0d, lane%0d on edge %0d, readies watched on %0d edges", round,
               lane_end_edge[round][stream], 1 - round, lane_end_edge[1 - round][stream],
               ready_watched - watched_before);
      if (lane_end_edge[1 - round][stream] - lane_end_edge[round][stream] < 30)
        fail($sformatf("lane%0d ended only %0d edges after lane%0d", 1 - round,
                       lane_end_edge[1 - round][stream] - lane_end_edge[round][stream], round));
      wait_idle();
    end
    report_latency();
  endtask

  // Core reset alone in mid-traffic, with a record held part way on the
  // port, and a threshold write and a lane beat in the first cycle after it
  task automatic test_reset_core();
    logic [1:0] response;
    int edges;
    int pre_records;
    read_case("lane_reset_core");
    configure();
    driving = 1'b1;
    append_events(0, 5);
    release_all();

    // hold the second record after two beats, then wait for an event part way in
    while (!(rec_index == 1 && record_beat == 2))
      settle();
    record_hold = 1'b1;
    while (!(lane_next[0] > 0 && taken_count[0][queue_stream[0][lane_next[0] - 1]] > 10
             && !event_ended[queue_stream[0][lane_next[0] - 1]]))
      settle();
    pre_records = rec_index;
    $display("cycle %0d: rst_n falls with %0d records sent, the next held after two beats, and event %0d part way in",
             cycle, pre_records, queue_stream[0][lane_next[0] - 1]);
    core_reset_now();
    expect_read(SEED_MIN_ADDRESS, {24'b0, case_seed_min[0]});
    record_hold = 1'b0;

    // release with a write of the threshold and the next event offered in the first cycle
    new_epoch();
    append_events(6, 10);
    settle();
    release_all();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
    join_none
    axi_write(SEED_MIN_ADDRESS, {24'h0, case_seed_min[1]}, response, edges);
    note_change(write_edge, case_seed_min[1]);
    if (response !== OKAY || edges > 3)
      fail($sformatf("threshold write in the first cycle after the core reset answered %b after %0d edges",
                     response, edges));
    expect_read(SEED_MIN_ADDRESS, {24'b0, case_seed_min[1]});
    wait_first_beat(epoch_start);
    $display("first beat after the core reset taken on edge %0d", first_beat_edge[epoch_start]);
    if (first_beat_edge[epoch_start] != CLEAR_EDGES + 1)
      fail($sformatf("first beat after the core reset taken on edge %0d, expected %0d", first_beat_edge[epoch_start],
                     CLEAR_EDGES + 1));
    wait_idle();
    report_latency();
  endtask

  // Register reset alone in mid-traffic, with the lanes going on through it
  // and a read and a write of the threshold in the first cycle after it
  task automatic test_reset_axi();
    int beats_before;
    int edges;
    int read_edge;
    int write_edge_taken;
    int read_done;
    int write_done;
    int reset_edge;
    int exact_zero;
    logic [31:0] read_data;
    read_case("lane_reset_axi");
    configure();
    driving = 1'b1;
    append_events(0, case_events - 1);
    release_all();
    wait_first_beat(2);
    while (!(lane_next[0] > 0 && taken_count[0][queue_stream[0][lane_next[0] - 1]] > 20
             && taken_count[0][queue_stream[0][lane_next[0] - 1]] < 200))
      settle();

    // assert the register reset while the lanes stream, which clears the threshold on edge 3
    beats_before = beats_taken;
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    note_change(cycle, 8'h00);
    reset_edge = cycle;
    $display("cycle %0d: axi_rst_n low, edge 3 passed", cycle);
    repeat (AXI_RESET_EDGES - 3) @(posedge axi_clk);
    if (beats_taken == beats_before)
      fail("no lane beat taken during the register reset");
    $display("%0d lane beats taken during the register reset", beats_taken - beats_before);

    // release with both requests offered in the first cycle
    @(negedge clk);
    axi_rst_n = 1'b1;
    s_axi_araddr = SEED_MIN_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = SEED_MIN_ADDRESS;
    s_axi_wdata = {24'h0, case_seed_min[0]};
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    edges = 0;
    read_edge = 0;
    write_edge_taken = 0;
    read_done = 0;
    write_done = 0;
    while (read_done == 0 || write_done == 0) begin
      @(posedge axi_clk);
      edges++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        read_edge = edges;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        write_edge_taken = edges;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        read_done = edges;
        read_data = s_axi_rdata;
        if (s_axi_rresp !== OKAY)
          fail("read of JET_SEED_MIN after the register reset answered an error");
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        write_done = edges;
        note_change(cycle - 2, case_seed_min[0]);
        if (s_axi_bresp !== OKAY)
          fail("write of JET_SEED_MIN after the register reset answered an error");
      end
      if (edges > 50) begin
        fail("requests after the register reset not answered");
        finish_run();
      end
      @(negedge clk);
      s_axi_arvalid = read_edge == 0;
      s_axi_awvalid = write_edge_taken == 0;
      s_axi_wvalid = write_edge_taken == 0;
      s_axi_rready = read_done == 0;
      s_axi_bready = write_done == 0;
    end
    $display("read and write taken on axi_clk edges %0d and %0d of the release, read %h", read_edge, write_edge_taken,
             read_data);
    if (read_edge != 4 || write_edge_taken != 4)
      fail($sformatf("requests taken on edges %0d and %0d of the release, expected 4", read_edge, write_edge_taken));
    if (read_data !== 32'h0)
      fail($sformatf("JET_SEED_MIN reads %h after the register reset, expected 0", read_data));
    expect_read(SEED_MIN_ADDRESS, {24'b0, case_seed_min[0]});
    expect_read(CUT_PT_ADDRESS, 32'd64);
    wait_idle();
    exact_zero = 0;
    for (int s = 0; s < stream_total; s++)
      if (first_beat_cycle[s] > reset_edge && record_start[s] < change_cycle[change_total - 1])
        exact_zero++;
    $display("%0d events began and sent their record inside the register reset, with JET_SEED_MIN at 0", exact_zero);
    $display("%0d records took either threshold, written inside their interval", records_either);
    if (records_either == 0)
      fail("no record overlapped the register reset");
    if (exact_zero == 0)
      fail("no event lay wholly inside the register reset");
    report_latency();
  endtask

  // Threshold writes before and during events: a write just before an
  // event's first beat, one during an event, one after an event's last beat,
  // and one while a record waits on the port with later events behind it
  task automatic test_seed_min();
    read_case("lane_seed_min");
    configure();
    driving = 1'b1;
    append_events(0, 8);

    // event 0 alone with the configured threshold
    release_through(0);
    wait_idle();

    // a write one edge before event 1's first beat
    start_on_bvalid = 1'b1;
    release_through(1);
    write_seed_min(case_seed_min[1]);
    wait_first_beat(1);
    start_on_bvalid = 1'b0;
    $display("event 1's first beat taken %0d edges after the write",
             first_beat_cycle[1] - change_cycle[change_total - 1]);
    if (first_beat_cycle[1] != change_cycle[change_total - 1] + 1)
      fail("event 1's first beat was not taken on the edge after the write");
    wait_record_start(1);

    // a write during event 2, with event 3 behind it
    release_through(3);
    wait_first_beat(2);
    wait_cycles(3);
    write_seed_min(case_seed_min[0]);
    if (event_ended[2])
      fail("the write during event 2 completed after its end");
    wait_record_start(3);

    // a write after event 4's last beat, with event 5 after the write
    release_through(4);
    wait_ended(4);
    write_seed_min(case_seed_min[1]);
    if (rec_index > 4 || (rec_index == 4 && current_start >= 0))
      fail("event 4's record began before the write after its last beat");
    release_through(5);
    wait_ended(5);

    // a write while event 5's record waits on the port and event 6 ended behind it, then event 7
    release_through(6);
    while (rec_index < 5)
      settle();
    record_hold = 1'b1;
    wait_ended(6);
    while (!(rec_index == 5 && current_start >= 0))
      settle();
    write_seed_min(case_seed_min[0]);
    release_through(8);
    wait_first_beat(7);
    wait_cycles(20);
    if (rec_index != 5)
      fail("a record left while rec_ready was held low");
    record_hold = 1'b0;
    wait_idle();
    $display("%0d records took either threshold, written inside their interval", records_either);
    if (records_either < 3)
      fail($sformatf("only %0d records had a write inside their interval, expected 3", records_either));
  endtask

  // Hits on one histogram word and one map word at distances 1 to 4, on
  // both lanes and both copies, offered back to back at full rate
  localparam int FORWARDING_FIRST_HIT = 3;
  localparam int FORWARDING_LAST_HIT = 252;

  task automatic test_forwarding();
    int first;
    int last;
    read_case("lane_forwarding");
    configure();
    driving = 1'b1;
    append_events(0, case_events - 1);
    release_all();
    wait_idle();

    // The hits run from beat 3 to beat 252 of each lane, which must be taken
    // on consecutive edges. The lanes may hold the second beat and the last.
    for (int s = 0; s < stream_total; s++)
      for (int lane = 0; lane < 2; lane++) begin
        first = stream_queue_first[lane][s] + FORWARDING_FIRST_HIT - 1;
        last = stream_queue_first[lane][s] + FORWARDING_LAST_HIT - 1;
        $display("event %0d lane%0d: beats %0d and %0d taken on edges %0d and %0d, last beat on edge %0d", s, lane,
                 FORWARDING_FIRST_HIT, FORWARDING_LAST_HIT, queue_taken_edge[lane][first],
                 queue_taken_edge[lane][last], lane_end_edge[lane][s]);
        if (queue_taken_edge[lane][last] - queue_taken_edge[lane][first] != last - first)
          fail($sformatf("event %0d: lane%0d's beats %0d to %0d were not taken on consecutive edges", s, lane,
                         FORWARDING_FIRST_HIT, FORWARDING_LAST_HIT));
      end

    report_latency();
  endtask

  // Lane 0 takes beats 1 to 7 of an event on edges 134 to 140 with lane 1
  // idle, then offers its last beat at a lead of 7. Taking it leaves the
  // lane 8 ahead, which the lead rule allows, so it must be taken on edge
  // 142, the first even edge. Short events of 8 and 1 beats follow, whose
  // ends must keep the admission spacing.
  localparam int LEAD_FIRST_EDGE = 134;
  localparam int LEAD_WAIT_EDGES = 400;

  task automatic test_lead_last();
    int last_index;
    int next_edge;
    int ready_low;
    int last_ready_high;
    int expected_edge;
    read_case("lane_lead_last");
    if (case_writes != 0 || event_length[0][0] != LEAD_LIMIT)
      fail($sformatf("case %s: event 0 must have %0d beats on lane 0 and no write", case_name, LEAD_LIMIT));
    driving = 1'b1;
    append_events(0, case_events - 1);

    // offer lane 0's part from edge 134, lane 1 held back
    while (this_edge() < LEAD_FIRST_EDGE)
      settle();
    if (this_edge() != LEAD_FIRST_EDGE) begin
      fail($sformatf("lane 0 could not be offered from edge %0d, now %0d", LEAD_FIRST_EDGE, this_edge()));
      finish_run();
    end
    lane_limit[0] = event_length[0][0];
    last_index = event_length[0][0] - 1;
    ready_low = 0;
    last_ready_high = 0;
    while (!lane_ended[0][0]) begin
      @(negedge clk);
      #(period_ns / 8.0);
      if (lane_ended[0][0])
        break;
      next_edge = release_count + 1;
      if (lane_ready[0] !== 1'b1)
        ready_low++;
      if (lane_offered[0] == last_index && next_edge % 2 == 0 && lane_last_ready[0] === 1'b1 && lane_ready[0] !== 1'b1)
        last_ready_high++;
      if (next_edge > LEAD_FIRST_EDGE + LEAD_WAIT_EDGES) begin
        fail($sformatf("lane0's last beat at a lead of 7 refused up to edge %0d, ready 0 on %0d edges, %0d %s",
                       next_edge, ready_low, last_ready_high, "of them even edges with last_ready at 1"));
        break;
      end
    end
    for (int i = 0; i < last_index; i++)
      if (queue_taken_edge[0][i] != LEAD_FIRST_EDGE + i)
        fail($sformatf("lane0's beat %0d taken on edge %0d, expected %0d", i + 1, queue_taken_edge[0][i],
                       LEAD_FIRST_EDGE + i));
    if (lane_ended[0][0]) begin
      expected_edge = even_from(LEAD_FIRST_EDGE + last_index + 1);
      $display("lead: lane0's beats 1 to 7 taken on edges %0d to %0d, its last beat at a lead of 7 on edge %0d",
               queue_taken_edge[0][0], queue_taken_edge[0][last_index - 1], lane_end_edge[0][0]);
      if (lane_end_edge[0][0] != expected_edge)
        fail($sformatf("lane0's last beat at a lead of 7 taken on edge %0d, expected %0d", lane_end_edge[0][0],
                       expected_edge));
      if (ready_low != 0)
        fail($sformatf("lane0_ready was 0 before %0d edges of lane 0's part, which no rule holds", ready_low));
      if (most_ahead != LEAD_LIMIT)
        fail($sformatf("lane 0 was at most %0d beats ahead, expected %0d", most_ahead, LEAD_LIMIT));
    end

    // lane 1's part ends the event, and lets a refused last beat go
    lane_limit[1] = event_length[1][0];
    wait_ended(0);
    $display("lead: event 0 ended on edge %0d", end_edge[0]);

    // short events of 8 and 1 beats, one end every admission spacing
    release_all();
    wait_idle();
    for (int s = 1; s < stream_total; s++) begin
      expected_edge = even_from(end_edge[s - 1] + GAP_EDGES);
      $display("spacing: event %0d of %0d and %0d beats ended %0d edges after the one before", s,
               event_length[0][stream_event[s]], event_length[1][stream_event[s]], end_edge[s] - end_edge[s - 1]);
      expect_end_edge("spacing", s, expected_edge);
    end
    report_latency();
  endtask

  // Records held back from reset while full events come back to back, so
  // that four are taken and the last beats of the fifth are refused, then
  // rec_ready at 1 for good. Every record of an event that ended with
  // rec_ready at 1 must end within 520 cycles of its event end.
  localparam int STALL_RELEASE_EDGE = 1582;
  localparam int STALL_HELD_EVENTS = 4;

  task automatic test_stall_latency();
    int covered;
    int latency;
    int worst_after;
    string note;
    read_case("lane_stall_latency");
    configure();
    driving = 1'b1;
    record_hold = 1'b1;
    append_events(0, case_events - 1);
    release_all();

    // hold rec_ready at 0 to the release edge, with the fifth event held at the lanes
    while (this_edge() < STALL_RELEASE_EDGE)
      settle();
    if (!event_ended[STALL_HELD_EVENTS - 1] || event_ended[STALL_HELD_EVENTS] || rec_index != 0)
      fail($sformatf("at edge %0d: event %0d %s, %0d records sent, expected events 0 to %0d ended and no record",
                     this_edge(), STALL_HELD_EVENTS, event_ended[STALL_HELD_EVENTS] ? "ended" : "open", rec_index,
                     STALL_HELD_EVENTS - 1));
    if (lane_valid !== 2'b11 || queue_stream[0][lane_next[0]] != STALL_HELD_EVENTS
        || queue_stream[1][lane_next[1]] != STALL_HELD_EVENTS)
      fail($sformatf("at edge %0d the lanes do not hold beats of event %0d", this_edge(), STALL_HELD_EVENTS));
    $display("cycle %0d: rec_ready rises before edge %0d, with %0d and %0d beats of event %0d taken", cycle,
             this_edge(), taken_count[0][STALL_HELD_EVENTS], taken_count[1][STALL_HELD_EVENTS], STALL_HELD_EVENTS);
    record_hold = 1'b0;
    wait_idle();

    // each record of an event that ended with rec_ready at 1 counts
    covered = 0;
    worst_after = 0;
    for (int s = 0; s < stream_total; s++) begin
      latency = record_end[s] - end_cycle[s];
      note = end_cycle[s] > ready_low_cycle ? "" : ", ended with rec_ready at 0";
      $display("event %0d: ended on edge %0d, %0d edges after the one before, record %0d cycles after its end%s", s,
               end_edge[s], s == 0 ? 0 : end_edge[s] - end_edge[s - 1], latency, note);
      if (end_cycle[s] > ready_low_cycle) begin
        covered++;
        if (latency > worst_after)
          worst_after = latency;
      end
    end
    $display("stall: %0d records held to %0d cycles, the worst %0d", covered, LATENCY_LIMIT, worst_after);
    if (covered != stream_total - STALL_HELD_EVENTS)
      fail($sformatf("%0d records held to the latency bound, expected %0d", covered, stream_total - STALL_HELD_EVENTS));
    report_latency();
  endtask

  // STATUS busy across the end of a record, read on a chosen axi_clk edge
  // Beat 3 of the only record in the block is taken on edge T. A one-beat
  // event on both lanes is taken on edge T + beat, or never, and STATUS is
  // sampled on axi_clk edge T + sample. Busy falls on edge T + 3 unless a
  // beat has been taken by then, and rises on the second edge after a first
  // beat. A read sampled on an edge shows the value before it.
  localparam int BUSY_ROUNDS = 12;
  localparam int BUSY_NO_BEAT = -1;
  localparam int BUSY_LEAD_EDGES = 8;

  int busy_beat [0:BUSY_ROUNDS-1] = '{-1, -1, -1, -1, 2, 2, 2, 1, 1, 4, 4, 4};
  int busy_sample [0:BUSY_ROUNDS-1] = '{2, 4, 3, 5, 4, 2, 6, 3, 5, 4, 6, 8};

  // expected busy for a beat offset and a sampling offset
  function automatic bit busy_expected(input int beat, input int sample);
    bit old_busy;
    bit new_busy;
    old_busy = sample <= 3 || (beat != BUSY_NO_BEAT && beat <= 2);
    new_busy = beat != BUSY_NO_BEAT && sample > beat + 2;
    return old_busy || new_busy;
  endfunction

  // read a register sampled on a given axi_clk edge, its address taken two clk edges before
  task automatic read_sampled_at(input logic [11:0] address, input int sample_edge, output logic [31:0] data);
    data = 'x;
    if (this_edge() > sample_edge - 2) begin
      fail($sformatf("read for edge %0d placed too late, at edge %0d", sample_edge, this_edge()));
      return;
    end
    while (this_edge() < sample_edge - 2)
      settle();
    @(negedge clk);
    if (s_axi_arready !== 1'b1)
      fail("arready is 0 ahead of a placed read");
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    #(period_ns / 8.0);
    if (release_count != sample_edge - 2)
      fail($sformatf("read address taken on edge %0d, expected %0d, which is no axi_clk edge", release_count,
                     sample_edge - 2));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    #(period_ns / 8.0);
    if (s_axi_rvalid !== 1'b1)
      fail($sformatf("rvalid did not rise on edge %0d", release_count));
    data = s_axi_rdata;
    activity_cycle = cycle;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic test_busy_gap();
    int stream;
    int end_at;
    int count;
    int misses;
    bit busy;
    logic [31:0] status;
    read_case("lane_busy_gap");
    configure();
    driving = 1'b1;
    record_hold = 1'b1;
    misses = 0;
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      // a record waits on the port, the only one in the block
      if (round == 0 || busy_beat[round - 1] == BUSY_NO_BEAT) begin
        append_events(stream_total, stream_total);
        release_through(stream_total - 1);
      end
      stream = stream_total - 1;
      wait_ended(stream);
      wait_record_start(stream);
      wait_cycles(GAP_EDGES);
      count = stream + 1 - epoch_start;

      // edge T, of the parity that puts the read on an axi_clk edge
      end_at = this_edge() + BUSY_LEAD_EDGES;
      if ((end_at + busy_sample[round]) % 2 != 0)
        end_at++;
      if (busy_beat[round] != BUSY_NO_BEAT)
        append_events(stream_total, stream_total);

      // release the record for edges T - 3 to T, the next event for T + beat, and read
      fork
        begin
          while (this_edge() < end_at - 3)
            settle();
          record_hold = 1'b0;
          while (this_edge() <= end_at)
            settle();
          record_hold = 1'b1;
        end
        if (busy_beat[round] != BUSY_NO_BEAT) begin
          while (this_edge() < end_at + busy_beat[round])
            settle();
          release_through(stream_total - 1);
        end
        read_sampled_at(STATUS_ADDRESS, end_at + busy_sample[round], status);
      join
      if (rec_index != stream + 1 || record_end_edge[stream] != end_at)
        fail($sformatf("round %0d: beat 3 of the record taken on edge %0d, expected %0d", round,
                       record_end_edge[stream], end_at));
      if (busy_beat[round] != BUSY_NO_BEAT) begin
        wait_first_beat(stream_total - 1);
        if (first_beat_edge[stream_total - 1] != end_at + busy_beat[round])
          fail($sformatf("round %0d: the next event's beats taken on edge %0d, expected %0d", round,
                         first_beat_edge[stream_total - 1], end_at + busy_beat[round]));
      end

      busy = busy_expected(busy_beat[round], busy_sample[round]);
      $display("busy: record ended on edge T = %0d, next beats %s, STATUS sampled on T + %0d reads %h, busy %0d",
               end_at, busy_beat[round] == BUSY_NO_BEAT ? "none" : $sformatf("on T + %0d", busy_beat[round]),
               busy_sample[round], status, busy);
      if (status !== {16'(count), 14'b0, busy, 1'b1}) begin
        misses++;
        fail($sformatf("round %0d: STATUS %h sampled on T + %0d, expected %h", round, status, busy_sample[round],
                       {16'(count), 14'b0, busy, 1'b1}));
      end
    end
    record_hold = 1'b0;
    wait_idle();
    $display("busy: %0d of %0d reads as stated", BUSY_ROUNDS - misses, BUSY_ROUNDS);
  endtask

  // run the test
  initial begin
    lane_data[0] = '0;
    lane_data[1] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    $display("run %s: clk period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "reset_hold": test_reset_hold();
      "admission": test_admission();
      "beat_256": test_beat_256();
      "short_after_full": test_short_after_full();
      "last_held": test_last_held();
      "ended_first": test_ended_first();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "seed_min": test_seed_min();
      "forwarding": test_forwarding();
      "lead_last": test_lead_last();
      "stall_latency": test_stall_latency();
      "busy_gap": test_busy_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // no record follows, and STATUS reads ready and idle
    repeat (600) @(negedge clk);
    if (rec_index != stream_total || rec_valid !== 1'b0)
      fail("a record beat follows the last record of the run");
    expect_read(STATUS_ADDRESS, {16'(stream_total - epoch_start), 16'h0001});
    $display("run %s: %0d records checked, %0d beats taken", test_name, records_checked, beats_taken);
    finish_run();
  end

endmodule
