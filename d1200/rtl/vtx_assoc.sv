// Track association
module vtx_assoc #(
  parameter int NUM_VERTICES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   pair_count,
  input  logic [8:0]   stored_count,
  input  logic [2:0]   vtx_count,
  input  logic [31:0]  vtx_bins,

  output logic         tb_rd_en,
  output logic [7:0]   tb_rd_addr,
  input  logic [127:0] tb_rd_data,

  input  logic [127:0] cfg_window,
  input  logic [767:0] cfg_cos,

  output logic         jf_valid_l0,
  output logic [4:0]   jf_phi_l0,
  output logic [3:0]   jf_eta_l0,
  output logic [8:0]   jf_weight_l0,
  output logic         jf_valid_l1,
  output logic [4:0]   jf_phi_l1,
  output logic [3:0]   jf_eta_l1,
  output logic [8:0]   jf_weight_l1,

  output logic         done,
  output logic [279:0] vtx_slots,
  output logic         sum_sat
);

  localparam int NV = NUM_VERTICES;

  // Unit clock
  // The datapath runs from the start until the last stored word has left
  // the pipeline.
  logic unit_clock;
  logic unit_busy;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | start | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Vertices of the event
  logic [7:0]  vertex_bin [NV];
  logic        vertex_used [NV];
  logic        vertex_clock;

  vtx_clock_gate u_gate_vertex (
    .clk         (unit_clock),
    .enable      (rst | start),
    .test_enable (scan_en),
    .gated_clk   (vertex_clock)
  );

  for (genvar v = 0; v < NV; v++) begin : g_vertex
    // capture the bins at the start
    always_ff @(posedge vertex_clock) begin
      if (rst) begin
        vertex_bin[v] <= '0;
        vertex_used[v] <= 1'b0;
      end
      else begin
        vertex_bin[v] <= vtx_bins[8 * v +: 8];
        vertex_used[v] <= vtx_count > 3'(v);
      end
    end
  end

  // Pace of the event
  // The association takes one cycle for each pair of the event, stored or
  // not, so that a sparse event does not open the next one sooner. Only the
  // address, the end count and done run on this clock after the stored
  // words are read.
  logic       pace_clock;
  logic       tail_clock;
  logic       pacing;
  logic [7:0] read_addr;
  logic       pace_last;
  logic [2:0] tail;
  logic [2:0] tail_next;

  vtx_clock_gate u_gate_pace (
    .clk         (clk),
    .enable      (rst | start | pacing),
    .test_enable (scan_en),
    .gated_clk   (pace_clock)
  );

  assign pace_last = start ? (pair_count == 9'd1) : ({1'b0, read_addr} + 9'd1 == pair_count);

  // step the address until the event's last pair
  always_ff @(posedge pace_clock) begin
    if (rst || ((start || pacing) && pace_last)) begin
      pacing <= 1'b0;
      read_addr <= '0;
    end
    else if (start || pacing) begin
      pacing <= 1'b1;
      read_addr <= read_addr + 8'd1;
    end
  end

  // count the pipeline depth behind the last pair
  always_comb begin
    tail_next = '0;
    if ((start || pacing) && pace_last) begin
      tail_next = 3'd1;
    end
    else if (tail != 3'd0 && tail != 3'd6) begin
      tail_next = tail + 3'd1;
    end
  end

  vtx_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (rst | ((start | pacing) & pace_last) | (tail != 3'd0) | done),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  // signal the last sums
  always_ff @(posedge tail_clock) begin
    if (rst) begin
      tail <= '0;
      done <= 1'b0;
    end
    else begin
      tail <= tail_next;
      done <= tail == 3'd6;
    end
  end

  // Read of the track buffer
  logic       fetching;
  logic       fetch_last;
  logic       read_valid;

  // The first read leaves in the cycle of start, which saves a cycle of the
  // association budget. The enable is one gate from the start register.
  assign tb_rd_en = start | fetching;
  assign tb_rd_addr = read_addr;
  assign fetch_last = start ? (stored_count == 9'd1) : ({1'b0, read_addr} + 9'd1 == stored_count);

  // read the stored words only
  always_ff @(posedge pace_clock) begin
    if (rst) begin
      fetching <= 1'b0;
    end
    else begin
      fetching <= tb_rd_en & ~fetch_last;
    end
  end

  // Pipeline control, one gate per stage
  logic       field_valid;
  logic [1:0] field_pass;
  logic       match_valid;
  logic [1:0] match_any;
  logic       operand_valid;
  logic [1:0] operand_any;
  logic       product_valid;
  logic [1:0] product_any;
  logic       component_valid;
  logic       component_any [NV];
  logic       match_vertex [2][NV];
  logic       operand_vertex [2][NV];
  logic       product_vertex [2][NV];
  logic       component_vertex [2][NV];
  logic       hit_vertex [2][NV];
  logic [1:0] hit_any;
  logic       control_clock [6];

  vtx_clock_gate u_gate_control_read (
    .clk         (unit_clock),
    .enable      (rst | tb_rd_en | read_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[0])
  );

  vtx_clock_gate u_gate_control_field (
    .clk         (unit_clock),
    .enable      (rst | read_valid | field_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[1])
  );

  vtx_clock_gate u_gate_control_match (
    .clk         (unit_clock),
    .enable      (rst | field_valid | match_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[2])
  );

  vtx_clock_gate u_gate_control_operand (
    .clk         (unit_clock),
    .enable      (rst | match_valid | operand_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[3])
  );

  vtx_clock_gate u_gate_control_product (
    .clk         (unit_clock),
    .enable      (rst | operand_valid | product_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[4])
  );

  vtx_clock_gate u_gate_control_component (
    .clk         (unit_clock),
    .enable      (rst | product_valid | component_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[5])
  );

  // mark the issued read
  always_ff @(posedge control_clock[0]) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= tb_rd_en;
    end
  end

  // mark the lanes that passed the cuts
  always_ff @(posedge control_clock[1]) begin
    if (rst) begin
      field_valid <= 1'b0;
      field_pass <= '0;
    end
    else begin
      field_valid <= read_valid;
      field_pass[0] <= read_valid & tb_rd_data[0];
      field_pass[1] <= read_valid & tb_rd_data[64];
    end
  end

  // register the window test
  always_ff @(posedge control_clock[2]) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_any <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int v = 0; v < NV; v++) begin
          match_vertex[lane][v] <= 1'b0;
        end
      end
    end
    else begin
      match_valid <= field_valid;
      match_any <= hit_any;
      match_vertex <= hit_vertex;
    end
  end

  // pass the association to the operands
  always_ff @(posedge control_clock[3]) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_any <= '0;
      jf_valid_l0 <= 1'b0;
      jf_valid_l1 <= 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int v = 0; v < NV; v++) begin
          operand_vertex[lane][v] <= 1'b0;
        end
      end
    end
    else begin
      operand_valid <= match_valid;
      operand_any <= match_any;
      jf_valid_l0 <= match_vertex[0][0];
      jf_valid_l1 <= match_vertex[1][0];
      operand_vertex <= match_vertex;
    end
  end

  // pass the association to the products
  always_ff @(posedge control_clock[4]) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_any <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int v = 0; v < NV; v++) begin
          product_vertex[lane][v] <= 1'b0;
        end
      end
    end
    else begin
      product_valid <= operand_valid;
      product_any <= operand_any;
      product_vertex <= operand_vertex;
    end
  end

  // regroup the association by vertex for the sums
  always_ff @(posedge control_clock[5]) begin
    if (rst) begin
      component_valid <= 1'b0;
      for (int v = 0; v < NV; v++) begin
        component_any[v] <= 1'b0;
        component_vertex[0][v] <= 1'b0;
        component_vertex[1][v] <= 1'b0;
      end
    end
    else begin
      component_valid <= product_valid;
      for (int v = 0; v < NV; v++) begin
        component_any[v] <= product_vertex[0][v] | product_vertex[1][v];
      end
      component_vertex <= product_vertex;
    end
  end

  // keep the unit clock until the pipeline is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= start | fetching | read_valid | field_valid | match_valid | operand_valid | product_valid
                 | component_valid;
    end
  end

  // Lane datapath
  logic [11:0] lane_cos [2];
  logic [11:0] lane_sin [2];
  logic        lane_cos_negative [2];
  logic        lane_sin_negative [2];
  logic [8:0]  lane_weight [2];
  logic [4:0]  lane_jet_phi [2];
  logic [3:0]  lane_jet_eta [2];
  logic [8:0]  lane_jet_weight [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [46:0] word;
    logic [NV-1:0] hit_mask;
    logic [11:0] field_z0;
    logic [8:0]  field_weight;
    logic [7:0]  field_phi;
    logic [3:0]  field_eta;
    logic [4:0]  field_phi_bin;
    logic [7:0]  field_window;
    logic [8:0]  match_weight;
    logic [7:0]  match_phi;
    logic [3:0]  match_eta;
    logic [4:0]  match_phi_bin;
    logic [8:0]  operand_weight;
    logic [11:0] operand_cos;
    logic [11:0] operand_sin;
    logic        operand_cos_negative;
    logic        operand_sin_negative;
    logic [4:0]  jf_phi;
    logic [3:0]  jf_eta;
    logic [8:0]  jf_weight;
    logic [16:0] product_cos_low;
    logic [15:0] product_cos_high;
    logic [16:0] product_sin_low;
    logic [15:0] product_sin_high;
    logic        product_cos_negative;
    logic        product_sin_negative;
    logic [8:0]  product_weight;
    logic [11:0] component_cos;
    logic [11:0] component_sin;
    logic        component_cos_negative;
    logic        component_sin_negative;
    logic [8:0]  component_weight;
    logic [3:0]  window_index;
    logic        field_clock;
    logic        match_clock;
    logic        operand_clock;
    logic        jet_clock;
    logic        product_clock;
    logic        component_clock;
    logic [5:0]  cos_index;
    logic [5:0]  sin_index;
    logic [20:0] cos_rounded;
    logic [20:0] sin_rounded;

    assign word = tb_rd_data[64 * lane +: 47];
    assign window_index = word[37:34];

    // load the fields only for a stored track that passed the cuts
    vtx_clock_gate u_gate_field (
      .clk         (unit_clock),
      .enable      (read_valid & word[0]),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    // capture the stored field and its window
    always_ff @(posedge field_clock) begin
      field_z0 <= word[12:1];
      field_weight <= word[21:13];
      field_phi <= word[33:26];
      field_eta <= word[41:38];
      field_phi_bin <= word[46:42];
      field_window <= cfg_window[8 * window_index +: 8];
    end

    // test the residual against each vertex in offset binary
    for (genvar v = 0; v < NV; v++) begin : g_window
      logic [12:0] z_offset;
      logic [12:0] centre_offset;

      assign z_offset = {1'b0, ~field_z0[11], field_z0[10:0]};
      assign centre_offset = {1'b0, vertex_bin[v], 4'b1000};
      assign hit_mask[v] = field_pass[lane]
                  & vertex_used[v]
                  & (z_offset + {5'd0, field_window} >= centre_offset)
                  & (centre_offset + {5'd0, field_window} >= z_offset);
    end

    assign hit_any[lane] = |hit_mask;

    for (genvar v = 0; v < NV; v++) begin : g_hit
      assign hit_vertex[lane][v] = hit_mask[v];
    end

    vtx_clock_gate u_gate_match (
      .clk         (unit_clock),
      .enable      (field_pass[lane]),
      .test_enable (scan_en),
      .gated_clk   (match_clock)
    );

    // carry the fields of a passing track
    always_ff @(posedge match_clock) begin
      match_weight <= field_weight;
      match_phi <= field_phi;
      match_eta <= field_eta;
      match_phi_bin <= field_phi_bin;
    end

    // look up the table for the quadrant
    assign cos_index = match_phi[5:0] ^ {6{match_phi[6]}};
    assign sin_index = ~cos_index;

    vtx_clock_gate u_gate_operand (
      .clk         (unit_clock),
      .enable      (match_any[lane]),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    // load the multiplier operands of an associated track
    always_ff @(posedge operand_clock) begin
      operand_weight <= match_weight;
      operand_cos <= cfg_cos[12 * cos_index +: 12];
      operand_sin <= cfg_cos[12 * sin_index +: 12];
      operand_cos_negative <= match_phi[7] ^ match_phi[6];
      operand_sin_negative <= match_phi[7];
    end

    vtx_clock_gate u_gate_jet (
      .clk         (unit_clock),
      .enable      (match_vertex[lane][0]),
      .test_enable (scan_en),
      .gated_clk   (jet_clock)
    );

    // send tracks of the primary vertex to the jet map
    always_ff @(posedge jet_clock) begin
      jf_phi <= match_phi_bin;
      jf_eta <= match_eta;
      jf_weight <= match_weight;
    end

    vtx_clock_gate u_gate_product (
      .clk         (unit_clock),
      .enable      (operand_any[lane]),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    // multiply in two halves of the weight
    always_ff @(posedge product_clock) begin
      product_cos_low <= operand_cos * operand_weight[4:0];
      product_cos_high <= operand_cos * operand_weight[8:5];
      product_sin_low <= operand_sin * operand_weight[4:0];
      product_sin_high <= operand_sin * operand_weight[8:5];
      product_cos_negative <= operand_cos_negative;
      product_sin_negative <= operand_sin_negative;
      product_weight <= operand_weight;
    end

    // add the halves and round half up to 1/16 GeV
    assign cos_rounded = {4'd0, product_cos_low} + {product_cos_high, 5'd0} + 21'd512;
    assign sin_rounded = {4'd0, product_sin_low} + {product_sin_high, 5'd0} + 21'd512;

    vtx_clock_gate u_gate_component (
      .clk         (unit_clock),
      .enable      (product_any[lane]),
      .test_enable (scan_en),
      .gated_clk   (component_clock)
    );

    // Negative components leave this stage inverted, and the sums add the
    // missing one, which keeps the negation out of the rounding stage.
    always_ff @(posedge component_clock) begin
      component_cos <= {1'b0, cos_rounded[20:10]} ^ {12{product_cos_negative}};
      component_sin <= {1'b0, sin_rounded[20:10]} ^ {12{product_sin_negative}};
      component_cos_negative <= product_cos_negative;
      component_sin_negative <= product_sin_negative;
      component_weight <= product_weight;
    end
  
    // hand the lane's results on
    assign lane_cos[lane] = component_cos;
    assign lane_sin[lane] = component_sin;
    assign lane_cos_negative[lane] = component_cos_negative;
    assign lane_sin_negative[lane] = component_sin_negative;
    assign lane_weight[lane] = component_weight;
    assign lane_jet_phi[lane] = jf_phi;
    assign lane_jet_eta[lane] = jf_eta;
    assign lane_jet_weight[lane] = jf_weight;
  end

  assign jf_phi_l0 = lane_jet_phi[0];
  assign jf_eta_l0 = lane_jet_eta[0];
  assign jf_weight_l0 = lane_jet_weight[0];
  assign jf_phi_l1 = lane_jet_phi[1];
  assign jf_eta_l1 = lane_jet_eta[1];
  assign jf_weight_l1 = lane_jet_weight[1];

  // Vertex sums
  logic [NV-1:0] vertex_clamped;

  for (genvar v = 0; v < NV; v++) begin : g_sum
    logic [9:0]  sum_count;
    logic [17:0] sum_pt;
    logic [20:0] sum_px;
    logic [20:0] sum_py;
    logic        sum_clock;
    logic        take_l0;
    logic        take_l1;
    logic [20:0] add_px_l0;
    logic [20:0] add_px_l1;
    logic [20:0] add_py_l0;
    logic [20:0] add_py_l1;
    logic [20:0] missing_px;
    logic [20:0] missing_py;
    logic        fits_px;
    logic        fits_py;
    logic [16:0] slot_px;
    logic [16:0] slot_py;

    assign take_l0 = component_vertex[0][v];
    assign take_l1 = component_vertex[1][v];
    assign add_px_l0 = take_l0 ? {{9{lane_cos[0][11]}}, lane_cos[0]} : 21'd0;
    assign add_px_l1 = take_l1 ? {{9{lane_cos[1][11]}}, lane_cos[1]} : 21'd0;
    assign add_py_l0 = take_l0 ? {{9{lane_sin[0][11]}}, lane_sin[0]} : 21'd0;
    assign add_py_l1 = take_l1 ? {{9{lane_sin[1][11]}}, lane_sin[1]} : 21'd0;

    vtx_clock_gate u_gate_sum (
      .clk         (unit_clock),
      .enable      (rst | start | component_any[v]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    // clear at the start, then add the vertex's own tracks
    always_ff @(posedge sum_clock) begin
      if (rst || start) begin
        sum_count <= '0;
        sum_pt <= '0;
        sum_px <= '0;
        sum_py <= '0;
      end
      else begin
        sum_count <= sum_count + {9'd0, take_l0} + {9'd0, take_l1};
        sum_pt <= sum_pt + (take_l0 ? {9'd0, lane_weight[0]} : 18'd0) + (take_l1 ? {9'd0, lane_weight[1]} : 18'd0);
        sum_px <= sum_px + add_px_l0 + add_px_l1 + {20'd0, take_l0 & lane_cos_negative[0]} + {20'd0, take_l1 & lane_cos_negative[1]};
        sum_py <= sum_py + add_py_l0 + add_py_l1 + {20'd0, take_l0 & lane_sin_negative[0]} + {20'd0, take_l1 & lane_sin_negative[1]};
      end
    end

    // negate and clamp to 17 bits
    assign missing_px = 21'd0 - sum_px;
    assign missing_py = 21'd0 - sum_py;
    assign fits_px = (missing_px[20:16] == 5'b00000) | (missing_px[20:16] == 5'b11111);
    assign fits_py = (missing_py[20:16] == 5'b00000) | (missing_py[20:16] == 5'b11111);
    assign slot_px = fits_px ? missing_px[16:0] : {missing_px[20], {16{~missing_px[20]}}};
    assign slot_py = fits_py ? missing_py[16:0] : {missing_py[20], {16{~missing_py[20]}}};
    assign vertex_clamped[v] = ~fits_px | ~fits_py;

    // The slots are formed from the sums without a register, so they hold
    // from done until the next start clears the sums.
    assign vtx_slots[70 * v +: 70] = {slot_py, slot_px, sum_pt, sum_count, vertex_bin[v]};
  end

  if (NV < 4) begin : g_unused
    assign vtx_slots[279:70 * NV] = '0;
  end

  assign sum_sat = |vertex_clamped;

endmodule
