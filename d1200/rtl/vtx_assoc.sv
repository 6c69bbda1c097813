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
  output logic         pace_aged,
  output logic [279:0] vtx_slots,
  output logic         sum_sat
);

  localparam int NV = NUM_VERTICES;

  // Unit clock
  // The datapath runs from the start until the last stored word has left
  // the pipeline, and once more for the carry fold of the sums.
  logic unit_clock;
  logic unit_busy;
  logic sum_fold;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | start | unit_busy | sum_fold),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Vertices of the event
  logic [7:0]  vertex_bin [NV];
  logic        vertex_used [NV];
  logic [4:0]  vertex_upper_down [NV];
  logic [4:0]  vertex_upper_up [NV];
  logic        vertex_clock;

  vtx_clock_gate u_gate_vertex (
    .clk         (unit_clock),
    .enable      (rst | start),
    .test_enable (scan_en),
    .gated_clk   (vertex_clock)
  );

  for (genvar v = 0; v < NV; v++) begin : g_vertex
    // capture the bins at the start, with the upper four bits of each
    // centre less and plus one
    always_ff @(posedge vertex_clock) begin
      if (rst) begin
        vertex_bin[v] <= '0;
        vertex_used[v] <= 1'b0;
        vertex_upper_down[v] <= '0;
        vertex_upper_up[v] <= '0;
      end
      else begin
        vertex_bin[v] <= vtx_bins[8 * v +: 8];
        vertex_used[v] <= vtx_count > 3'(v);
        vertex_upper_down[v] <= {1'b0, vtx_bins[8 * v + 4 +: 4]} - 5'd1;
        vertex_upper_up[v] <= {1'b0, vtx_bins[8 * v + 4 +: 4]} + 5'd1;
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
  logic [8:0] pace_left;
  logic [8:0] fetch_left;
  logic       pace_last;
  logic [2:0] tail;
  logic [2:0] tail_next;

  vtx_clock_gate u_gate_pace (
    .clk         (clk),
    .enable      (rst | start | pacing),
    .test_enable (scan_en),
    .gated_clk   (pace_clock)
  );

  // The pairs and stored words left behind the current slot are counted
  // down, so the last slot and the last read are decoded from registers.
  assign pace_last = start ? (pair_count == 9'd1) : (pace_left == 9'd0);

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

  // Age for the admission
  // The controller holds the next event's last beats until this
  // association has ended or paced AGE_PAIRS pairs, so this marks the cycle
  // that paces pair AGE_PAIRS.
  localparam int AGE_PAIRS = 168;

  assign pace_aged = pacing & (read_addr == 8'(AGE_PAIRS - 1));

  // count the pairs and stored words left
  always_ff @(posedge pace_clock) begin
    if (start) begin
      pace_left <= pair_count - 9'd2;
      fetch_left <= stored_count - 9'd2;
    end
    else begin
      pace_left <= pace_left - 9'd1;
      fetch_left <= fetch_left - 9'd1;
    end
  end

  // count the pipeline depth behind the last pair
  always_comb begin
    tail_next = '0;
    if ((start || pacing) && pace_last) begin
      tail_next = 3'd1;
    end
    else if (tail != 3'd0 && tail != 3'd7) begin
      tail_next = tail + 3'd1;
    end
  end

  vtx_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (rst | ((start | pacing) & pace_last) | (tail != 3'd0) | sum_fold | done),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  // fold the carries of the sums behind the last track, then signal the sums
  always_ff @(posedge tail_clock) begin
    if (rst) begin
      tail <= '0;
      sum_fold <= 1'b0;
      done <= 1'b0;
    end
    else begin
      tail <= tail_next;
      sum_fold <= tail == 3'd7;
      done <= sum_fold;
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
  assign fetch_last = start ? (stored_count == 9'd1) : (fetch_left == 9'd0);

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
  logic       reach_valid;
  logic [1:0] reach_pass;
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
  logic       component_take [3][2][NV];
  logic       component_flip [2][2][NV];
  logic       lane_cos_flip [2];
  logic       lane_sin_flip [2];
  logic       hit_vertex [2][NV];
  logic [1:0] hit_any;
  logic       control_clock [7];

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

  vtx_clock_gate u_gate_control_reach (
    .clk         (unit_clock),
    .enable      (rst | field_valid | reach_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[2])
  );

  vtx_clock_gate u_gate_control_match (
    .clk         (unit_clock),
    .enable      (rst | reach_valid | match_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[3])
  );

  vtx_clock_gate u_gate_control_operand (
    .clk         (unit_clock),
    .enable      (rst | match_valid | operand_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[4])
  );

  vtx_clock_gate u_gate_control_product (
    .clk         (unit_clock),
    .enable      (rst | operand_valid | product_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[5])
  );

  vtx_clock_gate u_gate_control_component (
    .clk         (unit_clock),
    .enable      (rst | product_valid | component_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock[6])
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

  // carry the passing lanes to the window test
  always_ff @(posedge control_clock[2]) begin
    if (rst) begin
      reach_valid <= 1'b0;
      reach_pass <= '0;
    end
    else begin
      reach_valid <= field_valid;
      reach_pass <= field_pass;
    end
  end

  // register the window test
  always_ff @(posedge control_clock[3]) begin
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
      match_valid <= reach_valid;
      match_any <= hit_any;
      match_vertex <= hit_vertex;
    end
  end

  // pass the association to the operands
  always_ff @(posedge control_clock[4]) begin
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
  always_ff @(posedge control_clock[5]) begin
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

  // Regroup the association by vertex for the sums. Each sum takes its own
  // copy of the association bits, so that no bit drives all three sums, and
  // px and py take each track's flip already masked by its association.
  always_ff @(posedge control_clock[6]) begin
    if (rst) begin
      component_valid <= 1'b0;
      for (int v = 0; v < NV; v++) begin
        component_any[v] <= 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
          for (int sum = 0; sum < 3; sum++) begin
            component_take[sum][lane][v] <= 1'b0;
          end
          component_flip[0][lane][v] <= 1'b0;
          component_flip[1][lane][v] <= 1'b0;
        end
      end
    end
    else begin
      component_valid <= product_valid;
      for (int v = 0; v < NV; v++) begin
        component_any[v] <= product_vertex[0][v] | product_vertex[1][v];
      end
      for (int sum = 0; sum < 3; sum++) begin
        component_take[sum] <= product_vertex;
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int v = 0; v < NV; v++) begin
          component_flip[0][lane][v] <= product_vertex[lane][v] & lane_cos_flip[lane];
          component_flip[1][lane][v] <= product_vertex[lane][v] & lane_sin_flip[lane];
        end
      end
    end
  end

  // keep the unit clock until the pipeline is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= start | fetching | read_valid | field_valid | reach_valid | match_valid | operand_valid
                 | product_valid | component_valid;
    end
  end

  // Lane datapath
  logic [11:0] lane_cos [2];
  logic [11:0] lane_sin [2];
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
    logic [3:0]  window_index;
    logic [11:0] z_offset;
    logic [8:0]  reach_above;
    logic [8:0]  reach_below;
    logic [3:0]  reach_upper;
    logic [8:0]  reach_weight;
    logic [5:0]  reach_cos_index [2];
    logic [5:0]  reach_sin_index [2];
    logic        reach_cos_negative;
    logic        reach_sin_negative;
    logic [3:0]  reach_eta;
    logic [4:0]  reach_phi_bin;
    logic [8:0]  match_weight;
    logic [8:0]  match_cos_weight;
    logic [8:0]  match_sin_weight;
    logic [11:0] match_cos;
    logic [11:0] match_sin;
    logic        match_cos_negative;
    logic        match_sin_negative;
    logic [3:0]  match_eta;
    logic [4:0]  match_phi_bin;
    logic [20:0] cos_sum;
    logic [20:1] cos_carry;
    logic [20:0] sin_sum;
    logic [20:1] sin_carry;
    logic [20:0] operand_cos_sum;
    logic [20:1] operand_cos_carry;
    logic [20:0] operand_sin_sum;
    logic [20:1] operand_sin_carry;
    logic        operand_cos_negative;
    logic        operand_sin_negative;
    logic [8:0]  operand_weight;
    logic [4:0]  jf_phi;
    logic [3:0]  jf_eta;
    logic [8:0]  jf_weight;
    logic [1:0]  product_cos_round;
    logic [6:0]  product_cos_middle;
    logic [4:0]  product_cos_upper;
    logic [1:0]  product_sin_round;
    logic [6:0]  product_sin_middle;
    logic [4:0]  product_sin_upper;
    logic        product_cos_negative;
    logic        product_sin_negative;
    logic [8:0]  product_weight;
    logic [6:0]  cos_lower;
    logic [6:0]  sin_lower;
    logic [10:0] cos_magnitude;
    logic [10:0] sin_magnitude;
    logic [11:0] component_cos;
    logic [11:0] component_sin;
    logic [8:0]  component_weight;
    logic        field_clock;
    logic        reach_clock;
    logic        match_clock;
    logic        operand_clock;
    logic        jet_clock;
    logic        product_clock;
    logic        component_clock;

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

    // Reach of the window around the track
    // The lower byte of the track's z0 in offset binary takes the window
    // added and subtracted, and the carry and borrow are kept apart from the
    // upper four bits, so that no carry runs through all 13 bits.
    assign z_offset = {~field_z0[11], field_z0[10:0]};

    vtx_clock_gate u_gate_reach (
      .clk         (unit_clock),
      .enable      (field_pass[lane]),
      .test_enable (scan_en),
      .gated_clk   (reach_clock)
    );

    // Register the reach and the fields of a passing track. Each half of a
    // table entry takes its own copy of the index.
    always_ff @(posedge reach_clock) begin
      reach_above <= {1'b0, z_offset[7:0]} + {1'b0, field_window};
      reach_below <= {1'b0, z_offset[7:0]} - {1'b0, field_window};
      reach_upper <= z_offset[11:8];
      reach_weight <= field_weight;
      for (int half = 0; half < 2; half++) begin
        reach_cos_index[half] <= field_phi[5:0] ^ {6{field_phi[6]}};
        reach_sin_index[half] <= ~(field_phi[5:0] ^ {6{field_phi[6]}});
      end
      reach_cos_negative <= field_phi[7] ^ field_phi[6];
      reach_sin_negative <= field_phi[7];
      reach_eta <= field_eta;
      reach_phi_bin <= field_phi_bin;
    end

    // Test the reach against each vertex centre, upper four bits and lower
    // byte apart. The carry of the upper reach and the borrow of the lower
    // reach pick compares with the centre's upper bits less or plus one.
    for (genvar v = 0; v < NV; v++) begin : g_window
      logic [4:0] centre_upper;
      logic [7:0] centre_lower;
      logic       above_upper;
      logic       above_equal;
      logic       below_upper;
      logic       below_equal;

      assign centre_upper = {1'b0, vertex_bin[v][7:4]};
      assign centre_lower = {vertex_bin[v][3:0], 4'b1000};
      assign above_upper = reach_above[8] ? ({1'b0, reach_upper} >= centre_upper)
                                          : ({1'b0, reach_upper} > centre_upper);
      assign above_equal = reach_above[8] ? ({1'b0, reach_upper} == vertex_upper_down[v])
                                          : ({1'b0, reach_upper} == centre_upper);
      assign below_upper = reach_below[8] ? (centre_upper >= {1'b0, reach_upper})
                                          : (centre_upper > {1'b0, reach_upper});
      assign below_equal = reach_below[8] ? (vertex_upper_up[v] == {1'b0, reach_upper})
                                          : (centre_upper == {1'b0, reach_upper});
      assign hit_mask[v] = reach_pass[lane]
                         & vertex_used[v]
                         & (above_upper | (above_equal & (reach_above[7:0] >= centre_lower)))
                         & (below_upper | (below_equal & (centre_lower >= reach_below[7:0])));
    end

    assign hit_any[lane] = |hit_mask;

    for (genvar v = 0; v < NV; v++) begin : g_hit
      assign hit_vertex[lane][v] = hit_mask[v];
    end

    vtx_clock_gate u_gate_match (
      .clk         (unit_clock),
      .enable      (reach_pass[lane]),
      .test_enable (scan_en),
      .gated_clk   (match_clock)
    );

    // Carry the fields of a passing track and look up the table for its
    // quadrant. Each component takes its own copy of the weight.
    always_ff @(posedge match_clock) begin
      match_weight <= reach_weight;
      match_cos_weight <= reach_weight;
      match_sin_weight <= reach_weight;
      match_cos[5:0] <= cfg_cos[12 * reach_cos_index[0] +: 6];
      match_cos[11:6] <= cfg_cos[12 * reach_cos_index[1] + 6 +: 6];
      match_sin[5:0] <= cfg_cos[12 * reach_sin_index[0] +: 6];
      match_sin[11:6] <= cfg_cos[12 * reach_sin_index[1] + 6 +: 6];
      match_cos_negative <= reach_cos_negative;
      match_sin_negative <= reach_sin_negative;
      match_eta <= reach_eta;
      match_phi_bin <= reach_phi_bin;
    end

    // Reduce the nine partial products of each component to a sum and a
    // carry word, with no carry running along the word
    always_comb begin
      logic [20:0] cos_rows [9];
      logic [20:0] sin_rows [9];

      for (int row = 0; row < 9; row++) begin
        cos_rows[row] = match_cos_weight[row] ? 21'({match_cos, 9'd0} >> (9 - row)) : 21'd0;
        sin_rows[row] = match_sin_weight[row] ? 21'({match_sin, 9'd0} >> (9 - row)) : 21'd0;
      end
      {cos_sum, cos_carry} = reduce_rows(cos_rows);
      {sin_sum, sin_carry} = reduce_rows(sin_rows);
    end

    vtx_clock_gate u_gate_operand (
      .clk         (unit_clock),
      .enable      (match_any[lane]),
      .test_enable (scan_en),
      .gated_clk   (operand_clock)
    );

    // load the reduced products of an associated track
    always_ff @(posedge operand_clock) begin
      operand_cos_sum <= cos_sum;
      operand_cos_carry <= cos_carry;
      operand_sin_sum <= sin_sum;
      operand_sin_carry <= sin_carry;
      operand_cos_negative <= match_cos_negative;
      operand_sin_negative <= match_sin_negative;
      operand_weight <= match_weight;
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

    // Add the words in three parts: the carry of bits 9:0 with the rounding
    // half, bits 15:10 and bits 20:16. The carry can be 2.
    always_ff @(posedge product_clock) begin
      product_cos_round <= round_carry(operand_cos_sum[9:0], {operand_cos_carry[9:1], 1'b0});
      product_cos_middle <= {1'b0, operand_cos_sum[15:10]} + {1'b0, operand_cos_carry[15:10]};
      product_cos_upper <= operand_cos_sum[20:16] + operand_cos_carry[20:16];
      product_sin_round <= round_carry(operand_sin_sum[9:0], {operand_sin_carry[9:1], 1'b0});
      product_sin_middle <= {1'b0, operand_sin_sum[15:10]} + {1'b0, operand_sin_carry[15:10]};
      product_sin_upper <= operand_sin_sum[20:16] + operand_sin_carry[20:16];
      product_cos_negative <= operand_cos_negative;
      product_sin_negative <= operand_sin_negative;
      product_weight <= operand_weight;
    end

    // join the parts into bits 20:10, the product rounded to 1/16 GeV
    assign cos_lower = {1'b0, product_cos_middle[5:0]} + {5'd0, product_cos_round};
    assign sin_lower = {1'b0, product_sin_middle[5:0]} + {5'd0, product_sin_round};
    assign cos_magnitude = {product_cos_upper + {4'd0, product_cos_middle[6]} + {4'd0, cos_lower[6]}, cos_lower[5:0]};
    assign sin_magnitude = {product_sin_upper + {4'd0, product_sin_middle[6]} + {4'd0, sin_lower[6]}, sin_lower[5:0]};

    vtx_clock_gate u_gate_component (
      .clk         (unit_clock),
      .enable      (product_any[lane]),
      .test_enable (scan_en),
      .gated_clk   (component_clock)
    );

    // The sums accumulate the missing components, so a positive component
    // leaves this stage inverted and the sums add the missing one.
    always_ff @(posedge component_clock) begin
      component_cos <= {1'b0, cos_magnitude} ^ {12{~product_cos_negative}};
      component_sin <= {1'b0, sin_magnitude} ^ {12{~product_sin_negative}};
      component_weight <= product_weight;
    end

    // hand the lane's results on
    assign lane_cos[lane] = component_cos;
    assign lane_sin[lane] = component_sin;
    assign lane_cos_flip[lane] = ~product_cos_negative;
    assign lane_sin_flip[lane] = ~product_sin_negative;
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

  // Carry-save reduction of nine rows in four levels of full adders
  function automatic logic [40:0] reduce_rows(input logic [20:0] rows [9]);
    logic [20:0] level_one [6];
    logic [20:0] level_two [4];
    logic [20:0] level_three [3];
    logic [20:0] sum;
    logic [20:1] carry;

    for (int group = 0; group < 3; group++) begin
      {level_one[2 * group], level_one[2 * group + 1]} = add_rows(rows[3 * group], rows[3 * group + 1],
                                                                  rows[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_two[2 * group], level_two[2 * group + 1]} = add_rows(level_one[3 * group], level_one[3 * group + 1],
                                                                  level_one[3 * group + 2]);
    end
    {level_three[0], level_three[1]} = add_rows(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    {sum, carry} = 41'(add_rows(level_three[0], level_three[1], level_three[2]) >> 1);
    return {sum, carry};
  endfunction

  // One level of full adders: the sum word and the carry word moved up a bit
  function automatic logic [41:0] add_rows(input logic [20:0] first, input logic [20:0] second,
                                           input logic [20:0] third);
    logic [19:0] majority;

    majority = (first[19:0] & second[19:0]) | (first[19:0] & third[19:0]) | (second[19:0] & third[19:0]);
    return {first ^ second ^ third, majority, 1'b0};
  endfunction

  // Carry out of the lower ten bits with the rounding half at bit 9
  function automatic logic [1:0] round_carry(input logic [9:0] first, input logic [9:0] second);
    return 2'(({2'd0, first} + {2'd0, second} + 12'd512) >> 10);
  endfunction

  // Vertex sums
  // Each sum is held in parts of 4, 4, 4, 5 and 4 bits with the carries
  // between them in registers, so no carry runs through a sum in one cycle.
  // The missing px and py are summed directly, and a component's sign bit,
  // its flip, is taken from bit 12 up as minus one. The fold behind the last
  // track adds the held carries in one cycle with no new track and leaves
  // its own carry into the top part, which the slot adds.
  logic [NV-1:0] vertex_clamped;

  for (genvar v = 0; v < NV; v++) begin : g_sum
    logic [9:0]  sum_count;
    logic [20:0] total [3];
    logic        carry_pending [3];
    logic        clear [4];
    logic        clear_clock;
    logic        sum_clock;
    logic        fold_pending;
    logic        fits_px;
    logic        fits_py;
    logic [16:0] slot_px;
    logic [16:0] slot_py;

    vtx_clock_gate u_gate_clear (
      .clk         (unit_clock),
      .enable      (rst | start | clear[0]),
      .test_enable (scan_en),
      .gated_clk   (clear_clock)
    );

    // Clear the sums in the cycle after the start, from copies of a
    // register, because the start and the reset reach too many flip-flops.
    // The first track arrives seven cycles after the start.
    always_ff @(posedge clear_clock) begin
      for (int copy = 0; copy < 4; copy++) begin
        clear[copy] <= rst | start;
      end
    end

    // Sums of pT, px and py
    for (genvar sum = 0; sum < 3; sum++) begin : g_part
      logic [11:0] add_l0;
      logic [11:0] add_l1;
      logic        flip_l0;
      logic        flip_l1;
      logic [3:0]  part [3];
      logic [4:0]  upper;
      logic [3:0]  top;
      logic [1:0]  carry [3];
      logic [1:0]  step;
      logic [5:0]  low;
      logic [5:0]  middle;
      logic [5:0]  third;
      logic [6:0]  upper_next;
      logic [13:0] fold;
      logic [3:0]  top_next;
      logic        folding;

      if (sum == 0) begin : g_pt
        assign add_l0 = component_take[sum][0][v] ? {3'd0, lane_weight[0]} : 12'd0;
        assign add_l1 = component_take[sum][1][v] ? {3'd0, lane_weight[1]} : 12'd0;
        assign flip_l0 = 1'b0;
        assign flip_l1 = 1'b0;
      end
      else if (sum == 1) begin : g_px
        assign add_l0 = component_take[sum][0][v] ? lane_cos[0] : 12'd0;
        assign add_l1 = component_take[sum][1][v] ? lane_cos[1] : 12'd0;
        assign flip_l0 = component_flip[0][0][v];
        assign flip_l1 = component_flip[0][1][v];
      end
      else begin : g_py
        assign add_l0 = component_take[sum][0][v] ? lane_sin[0] : 12'd0;
        assign add_l1 = component_take[sum][1][v] ? lane_sin[1] : 12'd0;
        assign flip_l0 = component_flip[1][0][v];
        assign flip_l1 = component_flip[1][1][v];
      end

      // add the new tracks to the three lower parts
      assign low = {2'd0, part[0]} + {2'd0, add_l0[3:0]} + {2'd0, add_l1[3:0]} + {5'd0, flip_l0} + {5'd0, flip_l1};
      assign middle = {2'd0, part[1]} + {2'd0, add_l0[7:4]} + {2'd0, add_l1[7:4]} + {4'd0, carry[0]};
      assign third = {2'd0, part[2]} + {2'd0, add_l0[11:8]} + {2'd0, add_l1[11:8]} + {4'd0, carry[1]};

      // Step bits 16:12 by the third part's carry less the new signs. Their
      // own carry or borrow reaches the top part a cycle later.
      assign upper_next = {2'd0, upper} + {5'd0, carry[2]} - {6'd0, flip_l0} - {6'd0, flip_l1};

      // The fold adds the held carries to bits 16:4 in one sum. Its carry
      // is held as the top part's step, which the slot adds.
      assign fold = {1'b0, upper, part[2], part[1]} + {4'd0, carry[2], 2'd0, carry[1], 2'd0, carry[0]};
      assign top_next = top + {{2{step[1]}}, step};

      // Take the fold from a copy of its register for each sum, since the
      // fold selects the input of nearly every register of the sums.
      always_ff @(posedge tail_clock) begin
        if (rst) begin
          folding <= 1'b0;
        end else begin
          folding <= tail == 3'd7;
        end
      end

      // clear after the start, then add the vertex's own tracks and the fold
      always_ff @(posedge sum_clock) begin
        if (clear[sum]) begin
          part <= '{default: '0};
          upper <= '0;
          top <= '0;
          carry <= '{default: '0};
          step <= '0;
        end
        else if (folding) begin
          part[1] <= fold[3:0];
          part[2] <= fold[7:4];
          upper <= fold[12:8];
          top <= top_next;
          carry <= '{default: '0};
          step <= {1'b0, fold[13]};
        end
        else begin
          part[0] <= low[3:0];
          part[1] <= middle[3:0];
          part[2] <= third[3:0];
          upper <= upper_next[4:0];
          top <= top_next;
          carry[0] <= low[5:4];
          carry[1] <= middle[5:4];
          carry[2] <= third[5:4];
          step <= upper_next[6:5];
        end
      end

      assign carry_pending[sum] = (|carry[0]) | (|carry[1]) | (|carry[2]) | (|step);
      assign total[sum] = {top + {3'd0, step[0]}, upper, part[2], part[1], part[0]};
    end

    assign fold_pending = carry_pending[0] | carry_pending[1] | carry_pending[2];

    vtx_clock_gate u_gate_sum (
      .clk         (unit_clock),
      .enable      (rst | clear[3] | component_any[v] | (sum_fold & fold_pending)),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    // count the vertex's own tracks
    always_ff @(posedge sum_clock) begin
      if (clear[3]) begin
        sum_count <= '0;
      end
      else begin
        sum_count <= sum_count + {9'd0, component_take[0][0][v]} + {9'd0, component_take[0][1][v]};
      end
    end

    // clamp to 17 bits
    assign fits_px = (total[1][20:16] == 5'b00000) | (total[1][20:16] == 5'b11111);
    assign fits_py = (total[2][20:16] == 5'b00000) | (total[2][20:16] == 5'b11111);
    assign slot_px = fits_px ? total[1][16:0] : {total[1][20], {16{~total[1][20]}}};
    assign slot_py = fits_py ? total[2][16:0] : {total[2][20], {16{~total[2][20]}}};
    assign vertex_clamped[v] = ~fits_px | ~fits_py;

    // The slots are formed from the sums without a register, so they hold
    // from done until the next start clears the sums.
    assign vtx_slots[70 * v +: 70] = {slot_py, slot_px, total[0][17:0], sum_count, vertex_bin[v]};
  end

  if (NV < 4) begin : g_unused
    assign vtx_slots[279:70 * NV] = '0;
  end

  assign sum_sat = |vertex_clamped;

endmodule
