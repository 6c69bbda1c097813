// Clock gating checks
// Bound into the RTL, so they run with the simulator's own targets only.
// Sign-off's bench sees the pins alone and cannot observe a gate.
`timescale 1ns / 1ps

package vtx_gating_report;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: gating: %s", $time, message);
    $error("gating check failed");
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction
endpackage

// A gated clock runs only in cycles that its rule allows
// The rule's terms are clk registers, so they are taken at the falling edge
// before the rising edge that they enable.
module vtx_gated_rule #(
  parameter string NAME = "clock"
) (
  input logic clk,
  input logic rst,
  input logic gated_clk,
  input logic allowed
);
  int edges = 0;
  bit allowed_before = 1'b1;
  bit armed = 1'b0;

  always @(posedge gated_clk)
    edges++;

  always @(negedge clk) begin
    if (armed && edges > 0 && !allowed_before)
      vtx_gating_report::fail($sformatf("%m: %s ran in a cycle that its rule does not allow", NAME));
    edges = 0;
    allowed_before = allowed === 1'b1;

    // judge nothing before the reset has acted
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// Event controller groups
module vtx_event_ctrl_gating (
  input logic clk,
  input logic rst,
  input logic beat_clock,
  input logic beat_taken_l0,
  input logic beat_taken_l1,
  input logic peak_clock,
  input logic peak_busy,
  input logic peak_pending,
  input logic peak_go,
  input logic peak_start,
  input logic [1:0] hist_sat_clear_l0
);
  // lead and next-event beats change only with a beat taken
  vtx_gated_rule #(.NAME("lead clock")) u_lead (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (beat_clock),
    .allowed   (rst | beat_taken_l0 | beat_taken_l1)
  );

  // peak scan group only while the scan is pending, busy, starting, or just started or ended
  vtx_gated_rule #(.NAME("peak scan group clock")) u_peak (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (peak_clock),
    .allowed   (rst | peak_busy | peak_pending | peak_go | peak_start | (|hist_sat_clear_l0))
  );
endmodule

// Lane boundary fields hold over a null beat
module vtx_lane_in_gating (
  input logic clk,
  input logic boundary_valid,
  input logic boundary_track_valid,
  input logic [74:0] boundary_fields
);
  logic [74:0] fields_before;
  bit known = 1'b0;

  always @(negedge clk) begin
    if (known && boundary_valid === 1'b1 && boundary_track_valid === 1'b0 && boundary_fields !== fields_before)
      vtx_gating_report::fail($sformatf("%m: boundary fields changed on a null beat"));
    fields_before = boundary_fields;
    known = 1'b1;
  end
endmodule

// AXI address and data registers load only with their valid
module vtx_axi_regs_gating (
  input logic axi_clk,
  input logic axi_rst,
  input logic write_address_held,
  input logic write_data_held,
  input logic [9:0] write_word,
  input logic [15:0] write_data,
  input logic read_address_held,
  input logic [9:0] read_word
);
  logic [9:0] word_before;
  logic [15:0] data_before;
  logic [9:0] read_before;
  bit address_held_before;
  bit data_held_before;
  bit read_held_before;
  bit known = 1'b0;

  always @(negedge axi_clk) begin
    if (known && axi_rst === 1'b0) begin
      if (write_word !== word_before && !(write_address_held && !address_held_before))
        vtx_gating_report::fail($sformatf("%m: write address register loaded without a write address taken"));
      if (write_data !== data_before && !(write_data_held && !data_held_before))
        vtx_gating_report::fail($sformatf("%m: write data register loaded without write data taken"));
      if (read_word !== read_before && !(read_address_held && !read_held_before))
        vtx_gating_report::fail($sformatf("%m: read address register loaded without a read address taken"));
    end
    word_before = write_word;
    data_before = write_data;
    read_before = read_word;
    address_held_before = write_address_held;
    data_held_before = write_data_held;
    read_held_before = read_address_held;
    known = 1'b1;
  end
endmodule

// A memory clock pulses in every cycle with an access or reset, and in no other
module vtx_sram_gating (
  input logic clk,
  input logic rst,
  input logic macro_clk,
  input logic access
);
  int edges = 0;
  bit access_at_edge;
  bit reset_at_edge;
  bit armed = 1'b0;

  always @(posedge macro_clk)
    edges++;

  // take the pins as the edge found them
  always @(posedge clk) begin
    access_at_edge <= access === 1'b1;
    reset_at_edge <= rst === 1'b1;
  end

  always @(negedge clk) begin
    if (armed && access_at_edge && edges == 0)
      vtx_gating_report::fail($sformatf("%m: memory access without a clock"));
    if (armed && !access_at_edge && !reset_at_edge && edges > 0)
      vtx_gating_report::fail($sformatf("%m: memory clock ran without an access"));
    edges = 0;

    // judge nothing before the reset has acted
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// No unit clock runs once the block has been idle for 200 cycles
module vertexer_gating (
  input logic clk,
  input logic rst,
  input logic lane0_valid,
  input logic lane1_valid,
  input logic rec_valid,
  input logic status_busy,
  input logic [10:0] unit_clocks
);
  localparam int SETTLE_CYCLES = 200;
  localparam string UNITS [11] = '{"lane 0", "lane 1", "histogram fill 0", "histogram fill 1", "track store",
                                   "peak scan", "association", "jet fill 0", "jet fill 1", "jet search", "record"};
  int quiet = 0;
  int edges [11];
  int quiet_checked = 0;

  initial
    for (int unit = 0; unit < 11; unit++)
      edges[unit] = 0;

  for (genvar unit = 0; unit < 11; unit++) begin : g_unit
    always @(posedge unit_clocks[unit])
      edges[unit]++;
  end

  always @(negedge clk) begin
    if (quiet == SETTLE_CYCLES + 1)
      $display("gating: block idle for %0d cycles at %0t, unit clocks watched", SETTLE_CYCLES, $time);
    if (quiet > SETTLE_CYCLES) begin
      quiet_checked++;
      for (int unit = 0; unit < 11; unit++)
        if (edges[unit] > 0)
          vtx_gating_report::fail($sformatf("%s clock runs with the block idle for %0d cycles", UNITS[unit], quiet));
    end
    for (int unit = 0; unit < 11; unit++)
      edges[unit] = 0;
    if (rst === 1'b0 && lane0_valid !== 1'b1 && lane1_valid !== 1'b1 && rec_valid !== 1'b1 && status_busy === 1'b0)
      quiet++;
    else
      quiet = 0;
  end

endmodule

bind vtx_event_ctrl vtx_event_ctrl_gating u_gating (.*);
bind vtx_lane_in vtx_lane_in_gating u_gating (.*);
bind vtx_axi_regs vtx_axi_regs_gating u_gating (.*);
bind vtx_sram_1p_256x128 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (en));
bind vtx_sram_2p_128x64 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (rd_en | wr_en));
bind vtx_sram_2p_64x64 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (rd_en | wr_en));
bind vertexer vertexer_gating u_gating (
  .clk         (clk),
  .rst         (rst),
  .lane0_valid (lane0_valid),
  .lane1_valid (lane1_valid),
  .rec_valid   (rec_valid),
  .status_busy (status_busy),
  .unit_clocks ({u_record.unit_clock, u_jet_search.unit_clock, u_jet_fill_l1.unit_clock,
                 u_jet_fill_l0.unit_clock, u_assoc.unit_clock, u_peak_scan.unit_clock,
                 u_track_store.unit_clock, u_hist_fill_l1.unit_clock, u_hist_fill_l0.unit_clock,
                 u_lane_in_l1.unit_clock, u_lane_in_l0.unit_clock})
);
