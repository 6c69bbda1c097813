// Vertexer case testbench
`timescale 1ns / 1ps

module vertexer_case_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_WRITES = 256;
  localparam int LANE_PART_BEATS = 256;
  localparam int LATENCY_LIMIT = 520;
  localparam int CLEAR_CYCLES = 128;
  localparam int RESET_CYCLES = 6;
  localparam int STALL_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 300000;
  localparam int ERROR_LIMIT = 20;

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

  // hold the case files
  logic [99:0] case_lane [0:1][0:MAX_BEATS-1];
  logic [511:0] case_record [0:MAX_RECORDS-1];
  logic [47:0] case_write [0:MAX_WRITES-1];
  logic [31:0] case_counts [0:3];
  logic [31:0] case_first [0:0];
  logic [99:0] lane_file [0:MAX_BEATS-1];
  int record_total = 0;
  int beat_total [0:1] = '{0, 0};
  int write_total = 0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  // Fill every array with a marker before reading, so that a file shorter than counts.hex shows as marked lines.
  task automatic read_case(input string name);
    string folder;
    int errors_before;
    errors_before = errors;
    folder = {"tests/cases/", name, "/"};
    foreach (case_counts[i])
      case_counts[i] = '1;
    case_first[0] = '1;
    require_file({folder, "counts.hex"});
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[3] === '1 || case_counts[0] == 0 || case_counts[0] > MAX_RECORDS || case_counts[1] > MAX_BEATS
        || case_counts[2] > MAX_BEATS || case_counts[3] > MAX_WRITES) begin
      fail($sformatf("case %s: counts.hex is short or out of range", name));
      finish_run();
    end
    record_total = case_counts[0];
    beat_total[0] = case_counts[1];
    beat_total[1] = case_counts[2];
    write_total = case_counts[3];

    // read the lanes
    for (int lane = 0; lane < 2; lane++) begin
      foreach (lane_file[i])
        lane_file[i] = {1'b1, 99'b0};
      require_file($sformatf("%slane%0d.hex", folder, lane));
      $readmemh($sformatf("%slane%0d.hex", folder, lane), lane_file);
      for (int i = 0; i < MAX_BEATS; i++) begin
        case_lane[lane][i] = lane_file[i];
        if ((i < beat_total[lane]) != (lane_file[i][99:97] == 3'b000))
          fail($sformatf("case %s: lane%0d.hex does not hold %0d beats", name, lane, beat_total[lane]));
      end
    end

    // read records, writes and first event
    foreach (case_record[i])
      case_record[i] = {480'b0, 10'h3ff, 22'b0};
    foreach (case_write[i])
      case_write[i] = {4'hf, 44'b0};
    require_file({folder, "records.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "first_event.hex"});
    $readmemh({folder, "records.hex"}, case_record);
    if (write_total > 0)
      $readmemh({folder, "config.hex"}, case_write);
    $readmemh({folder, "first_event.hex"}, case_first);
    for (int i = 0; i < MAX_RECORDS; i++)
      if ((i < record_total) != (case_record[i][31:22] == 10'b0))
        fail($sformatf("case %s: records.hex does not hold %0d records", name, record_total));
    for (int i = 0; i < write_total; i++)
      if (case_write[i][47:44] != 4'b0)
        fail($sformatf("case %s: config.hex does not hold %0d writes", name, write_total));
    if (case_first[0] !== 32'd0)
      fail($sformatf("case %s: this bench runs every case from a core reset, so its first event must be 0", name));
    if (errors > errors_before)
      finish_run();
    $display("case %s: %0d events, %0d and %0d beats, %0d writes", name, record_total, beat_total[0], beat_total[1],
             write_total);
  endtask

  // track the run
  bit driving = 1'b0;
  bit ready_random = 1'b0;
  bit in_reset = 1'b1;
  int beat_next [0:1] = '{0, 0};
  int lane_part [0:1] = '{0, 0};
  int lane_ended [0:1] = '{0, 0};
  int event_end_cycle [0:MAX_RECORDS-1];
  int record_end_cycle [0:MAX_RECORDS-1];
  int records_done = 0;
  int record_beat = 0;
  logic [511:0] record_got = '0;
  int worst_latency = 0;
  int activity_cycle = 0;

  task automatic clear_run_state();
    beat_next = '{0, 0};
    lane_part = '{0, 0};
    lane_ended = '{0, 0};
    records_done = 0;
    record_beat = 0;
  endtask

  // Drive the inputs on the falling edge of clk, away from every edge that samples them.
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (driving && beat_next[lane] < beat_total[lane]) begin
        lane_valid[lane] <= 1'b1;
        lane_last[lane] <= case_lane[lane][beat_next[lane]][96];
        lane_data[lane] <= case_lane[lane][beat_next[lane]][95:0];
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
      end
    end
  end

  // drive rec_ready
  logic [31:0] ready_state = 32'h2468_ace1;
  int ready_low_left = 0;

  always @(negedge clk) begin
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    if (!ready_random) begin
      rec_ready <= 1'b1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      rec_ready <= 1'b0;
    end else if (ready_state[31:24] == 8'd0) begin
      ready_low_left = 50 + int'(ready_state[7:0]);
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ready_state[10:9] != 2'b00;
    end
  end

  // An event ends on the edge that takes the later of its two ending beats.
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid[lane] && lane_ready[lane] === 1'b1 && !in_reset) begin
        activity_cycle = cycle;
        beat_next[lane]++;
        lane_part[lane]++;
        if (lane_last[lane] || lane_part[lane] == LANE_PART_BEATS) begin
          lane_part[lane] = 0;
          lane_ended[lane]++;
          if (lane_ended[lane] <= lane_ended[1 - lane] && lane_ended[lane] <= MAX_RECORDS)
            event_end_cycle[lane_ended[lane] - 1] = cycle;
        end
      end
    end
  end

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

  task automatic check_record();
    int ended;
    int latency;
    ended = lane_ended[0] < lane_ended[1] ? lane_ended[0] : lane_ended[1];
    if (records_done >= record_total) begin
      fail($sformatf("record of event %0d arrived beyond the %0d of the case", record_got[15:0], record_total));
      return;
    end
    if (records_done >= ended) begin
      fail($sformatf("record %0d ended before its event", records_done));
    end else begin
      latency = cycle - event_end_cycle[records_done];
      if (!ready_random && latency > LATENCY_LIMIT)
        fail($sformatf("record %0d ended %0d cycles after its event", records_done, latency));
      if (latency > worst_latency)
        worst_latency = latency;
    end
    if (record_got !== case_record[records_done]) begin
      fail($sformatf("record %0d differs in %s", records_done, record_field(record_got, case_record[records_done])));
      $display("  got      %h", record_got);
      $display("  expected %h", case_record[records_done]);
    end
    record_end_cycle[records_done] = cycle;
    records_done++;
    if (records_done % 16 == 0)
      $display("cycle %0d: %0d records checked", cycle, records_done);
  endtask

  // assemble and check records
  always @(posedge clk) begin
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

  // check the ports around resets
  int reset_low = 0;
  int reset_high = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_high++;
      reset_low = 0;
    end else begin
      reset_low++;
      reset_high = 0;
    end
    if (reset_low >= 4 || (reset_high >= 1 && reset_high <= CLEAR_CYCLES)) begin
      if (lane_ready !== 2'b00)
        fail($sformatf("lane ready is %b during the core reset or the memory clear", lane_ready));
      if (rec_valid !== 1'b0)
        fail("rec_valid is high during the core reset or the memory clear");
    end
    if (reset_high > 2) begin
      if ($isunknown({lane_ready, rec_valid}))
        fail("lane ready or rec_valid is unknown");
      if (rec_valid === 1'b1 && $isunknown({rec_last, rec_data}))
        fail("record beat holds unknown bits");
    end
  end

  // stop a stalled run
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (cycle - activity_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no lane or record beat for %0d cycles", STALL_LIMIT));
      finish_run();
    end
  end

  // write one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    int edges;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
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
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write to %03h answered %b", address, s_axi_bresp));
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

  // read one register, answered OKAY
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit response_done;
    int edges;
    address_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    data = 'x;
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
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read of %03h answered %b", address, s_axi_rresp));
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

  // apply config.hex
  task automatic configure();
    for (int i = 0; i < write_total; i++)
      axi_write(case_write[i][43:32], case_write[i][31:0]);
  endtask

  // wait out the memory clear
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

  // pulse rst_n
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Stop the monitors before the reset takes effect and open them again once it has,
  // so that a record cut by the reset is neither assembled nor expected.
  task automatic reset_in_traffic(input int again_after);
    driving = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    clear_run_state();
    in_reset = 1'b0;
    rst_n = 1'b1;
    if (again_after > 0) begin
      repeat (again_after) @(negedge clk);
      $display("cycle %0d: core reset again, %0d cycles into the memory clear", cycle, again_after);
      core_reset();
    end
  endtask

  task automatic run_case(input string name);
    int start;
    read_case(name);
    configure();
    @(negedge clk);
    driving = 1'b1;
    start = cycle;
    while (records_done < record_total || beat_next[0] < beat_total[0] || beat_next[1] < beat_total[1])
      @(negedge clk);
    driving = 1'b0;
    report_run(name, start);
  endtask

  task automatic report_run(input string name, input int start);
    real interval;
    interval = 0.0;
    if (records_done > 4)
      interval = real'(record_end_cycle[records_done - 1] - record_end_cycle[3]) / (records_done - 4);
    $display("case %s: %0d records in %0d cycles, event interval %0.1f cycles, worst latency %0d cycles", name,
             records_done, cycle - start, interval, worst_latency);
  endtask

  // run the case
  initial begin
    string case_name;
    int reset_after;
    int reset_again;
    int seed;
    logic [31:0] status;
    lane_data[0] = '0;
    lane_data[1] = '0;
    foreach (event_end_cycle[i])
      event_end_cycle[i] = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;
    if (!$value$plusargs("reset_again=%d", reset_again))
      reset_again = 0;
    if ($test$plusargs("ready_random")) begin
      ready_random = 1'b1;
      if ($value$plusargs("seed=%d", seed))
        ready_state = 32'h2468_ace1 ^ (32'(seed) * 32'h9e37_79b9);
    end

    // apply both resets
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    in_reset = 1'b0;
    wait_lanes_ready();

    if (reset_after == 0) begin
      run_case(case_name);
    end else begin
      // cut the first case, then run the second
      read_case({case_name, "_pre"});
      if (reset_after >= beat_total[0])
        fail($sformatf("reset point at beat %0d lies beyond the %0d beats of lane 0", reset_after, beat_total[0]));
      configure();
      @(negedge clk);
      driving = 1'b1;
      while (beat_next[0] < reset_after && errors == 0)
        @(negedge clk);
      report_run({case_name, "_pre"}, 0);
      $display("cycle %0d: core reset after %0d beats of lane 0, %0d records checked, %0d events ended", cycle,
               beat_next[0], records_done, lane_ended[0] < lane_ended[1] ? lane_ended[0] : lane_ended[1]);
      reset_in_traffic(reset_again);
      wait_lanes_ready();
      run_case({case_name, "_post"});
    end

    // check that no record follows
    repeat (600) @(negedge clk);
    if (records_done != record_total || rec_valid !== 1'b0)
      fail("a record beat follows the last record of the case");

    // check STATUS: ready, not busy, records since the core reset
    axi_read(12'h004, status);
    if (status !== {16'(record_total), 16'h0001})
      fail($sformatf("STATUS reads %h after the case, expected %h", status, {16'(record_total), 16'h0001}));
    if (!ready_random)
      $display("FIGURE record_latency_cycles %0d", worst_latency);
    finish_run();
  end

endmodule
