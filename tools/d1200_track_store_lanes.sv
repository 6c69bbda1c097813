// Track store behind the lanes' issue rules

module vtx_track_store_lanes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         offer_l0,
  input  logic         offer_last_l0,
  input  logic         offer_l1,
  input  logic         offer_last_l1,
  output logic         issue_l0,
  output logic         issue_l1,
  output logic         space_l0,
  output logic         space_l1,

  input  logic         field_valid_l0,
  input  logic         field_last_l0,
  input  logic [63:0]  field_l0,
  input  logic         field_valid_l1,
  input  logic         field_last_l1,
  input  logic [63:0]  field_l1,

  input  logic         open,
  input  logic         wr_sel,
  output logic         store_done,

  input  logic         rd_sel,
  output logic [8:0]   pair_count,
  output logic [8:0]   stored_count,
  input  logic         tb_rd_en,
  input  logic [7:0]   tb_rd_addr,
  output logic [127:0] tb_rd_data
);
  logic [1:0] offer;
  logic [1:0] offer_last;
  logic [1:0] space;
  logic [1:0] issue;
  logic [1:0] issue_last;
  logic [1:0] holding;
  logic signed [9:0] lead;
  logic [1:0] below_end;

  assign offer = {offer_l1, offer_l0};
  assign offer_last = {offer_last_l1, offer_last_l0};
  assign space = {space_l1, space_l0};
  assign {issue_l1, issue_l0} = issue;

  // A lane issues at most 256 beats of an event, so neither lane leads the
  // other by more than 256. The lead counts from the open, as the skew does.
  assign below_end = {lead > -10'sd256, lead < 10'sd256};

  always_ff @(posedge clk) begin
    if (rst || open)
      lead <= '0;
    else
      lead <= lead + 10'(signed'({1'b0, issue[0]})) - 10'(signed'({1'b0, issue[1]}));
  end

  // issue only with space, within the lead and before the lane's last beat
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign issue[lane] = offer[lane] & space[lane] & ~holding[lane] & below_end[lane];
    assign issue_last[lane] = issue[lane] & offer_last[lane];

    always_ff @(posedge clk) begin
      if (rst || open)
        holding[lane] <= 1'b0;
      else if (issue[lane])
        holding[lane] <= issue_last[lane];
    end
  end

  vtx_track_store u_track_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_l0       (issue[0]),
    .issue_last_l0  (issue_last[0]),
    .issue_l1       (issue[1]),
    .issue_last_l1  (issue_last[1]),
    .space_l0       (space_l0),
    .space_l1       (space_l1),
    .field_valid_l0 (field_valid_l0),
    .field_last_l0  (field_last_l0),
    .field_l0       (field_l0),
    .field_valid_l1 (field_valid_l1),
    .field_last_l1  (field_last_l1),
    .field_l1       (field_l1),
    .open           (open),
    .wr_sel         (wr_sel),
    .store_done     (store_done),
    .rd_sel         (rd_sel),
    .pair_count     (pair_count),
    .stored_count   (stored_count),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (tb_rd_data)
  );
endmodule
