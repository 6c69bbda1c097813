// Forwarding checks of the 1.2 GHz derivative
`timescale 1ns / 1ps

package vtx_forwarding_report;
  localparam int SHOWN = 20;

  int errors = 0;
  int wrong_sources [1:5] = '{0, 0, 0, 0, 0};
  int fills = 0;
  int reports = 0;

  // show the first failures only
  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %0t: forwarding: %s", $time, message);
      $error("forwarding check failed");
    end
  endfunction

  function automatic void wrong_source(input string message, input int distance);
    wrong_sources[distance]++;
    fail(message);
  endfunction

  // Report the failures once, from the last fill check to end
  function automatic void summarize();
    reports++;
    if (reports == fills && errors > 0) begin
      $display("ERROR %0t: forwarding: %0d failed checks, wrong source words at distance 1 to 4 and beyond %0d %0d %0d %0d %0d",
               $time, errors, wrong_sources[1], wrong_sources[2], wrong_sources[3], wrong_sources[4], wrong_sources[5]);
      $error("forwarding check failed");
    end
  endfunction
endpackage

// A fill's own image of both memory copies
// Each update is added to the image as it enters, so the word before it is
// the one that the fill must forward or read, whatever the distance to the
// update ahead on the same word. The update is then followed through the
// merge and the write, two and three cycles later, by the fill's own
// stages. Distance 5 stands for every update without a match four cycles
// back or nearer, the first of a word included.
module vtx_fill_forwarding #(
  parameter string FILL = "fill",
  parameter int LANE = 0,
  parameter int ADDRESS_BITS = 6
) (
  input logic clk,
  input logic rst,
  input logic upd_valid,
  input logic [ADDRESS_BITS-1:0] upd_addr,
  input logic [1:0] upd_field,
  input logic [8:0] upd_weight,
  input logic upd_sel,
  input logic merge_valid,
  input logic [3:0] merge_from_write,
  input logic [63:0] merge_stored,
  input logic [63:0] merge_word,
  input logic write_valid,
  input logic [ADDRESS_BITS-1:0] write_addr,
  input logic write_sel,
  input logic [63:0] write_data,
  input logic [1:0] memory_write,
  input logic [2*ADDRESS_BITS-1:0] memory_address,
  input logic [127:0] memory_data
);
  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam string COPY [2] = '{"a", "b"};

  typedef struct {
    bit valid;
    bit sel;
    logic [ADDRESS_BITS-1:0] address;
    int distance;
    logic [1:0] field;
    logic [8:0] weight;
    logic [63:0] word_before;
    logic [63:0] word_after;
  } update_t;

  logic [63:0] image [2][WORDS];
  update_t entered [1:4];
  int updates [2][1:5];
  int saturated [2][1:5];
  int reached [2][1:5];
  int written = 0;
  int cleared = 0;

  initial begin
    vtx_forwarding_report::fills++;
    foreach (image[copy, word])
      image[copy][word] = 'x;
    foreach (updates[copy, distance]) begin
      updates[copy][distance] = 0;
      saturated[copy][distance] = 0;
      reached[copy][distance] = 0;
    end
    foreach (entered[age])
      entered[age].valid = 1'b0;
  end

  function automatic string where_of(input update_t update);
    return $sformatf("%s of lane %0d, copy %s word %0d at distance %0d", FILL, LANE, COPY[update.sel],
                     update.address, update.distance);
  endfunction

  // Count a wrong source at the distance of its update, then follow the
  // word that the fill took, so that the updates behind it on the same word
  // are judged on their own distances
  task automatic wrong_source(input update_t update, input logic [63:0] source);
    logic [63:0] word;
    bit full;
    vtx_forwarding_report::wrong_source($sformatf("%s: merge took %h from the %s, expected %h", where_of(update),
                                                  source, merge_from_write === 4'hf ? "write register" : "stored word",
                                                  update.word_before), update.distance);
    if ($isunknown(source))
      return;
    word = add_weight(source, update.field, update.weight, full);
    entered[2].word_before = source;
    entered[2].word_after = word;
    if (entered[1].valid && entered[1].sel == update.sel && entered[1].address == update.address) begin
      entered[1].word_before = word;
      word = add_weight(word, entered[1].field, entered[1].weight, full);
      entered[1].word_after = word;
    end
    image[update.sel][update.address] = word;
  endtask

  // add the weight to one field, holding at 0xFFFF
  function automatic logic [63:0] add_weight(input logic [63:0] word, input logic [1:0] field,
                                             input logic [8:0] weight, output bit full);
    int total;
    total = word[16 * field +: 16] + weight;
    full = total > 16'hffff;
    word[16 * field +: 16] = full ? 16'hffff : 16'(total);
    return word;
  endfunction

  always @(negedge clk) begin
    update_t update;
    logic [63:0] source;
    logic [ADDRESS_BITS-1:0] address;
    bit fill_copy [2];
    bit full;

    // follow the write stage and the memory writes
    update = entered[3];
    fill_copy = '{1'b0, 1'b0};
    if (rst === 1'b0) begin
      if (update.valid) begin
        fill_copy[update.sel] = 1'b1;
        if (write_valid !== 1'b1 || write_addr !== update.address || write_sel !== update.sel)
          vtx_forwarding_report::fail($sformatf("%s: no write of the word three cycles after its update",
                                                where_of(update)));
        else if (write_data !== update.word_after)
          vtx_forwarding_report::fail($sformatf("%s: written word %h, expected %h", where_of(update), write_data,
                                                update.word_after));
        address = memory_address[ADDRESS_BITS * update.sel +: ADDRESS_BITS];
        if (memory_write[update.sel] !== 1'b1 || address !== update.address
            || memory_data[64 * update.sel +: 64] !== update.word_after)
          vtx_forwarding_report::fail($sformatf("%s: copy %s write enable %b, word %0d, data %h", where_of(update),
                                                COPY[update.sel], memory_write[update.sel], address,
                                                memory_data[64 * update.sel +: 64]));
        else
          written++;
      end else if (write_valid !== 1'b0) begin
        vtx_forwarding_report::fail($sformatf("%s of lane %0d: write stage valid %b with no update three cycles before",
                                              FILL, LANE, write_valid));
      end
    end

    // take every other write as a clear, which must write zero
    for (int copy = 0; copy < 2; copy++)
      if (memory_write[copy] === 1'b1 && !fill_copy[copy]) begin
        address = memory_address[ADDRESS_BITS * copy +: ADDRESS_BITS];
        if ($isunknown(address)) begin
          vtx_forwarding_report::fail($sformatf("%s of lane %0d: copy %s written at an unknown word", FILL, LANE,
                                                COPY[copy]));
        end else begin
          if (memory_data[64 * copy +: 64] !== 64'd0 && rst === 1'b0)
            vtx_forwarding_report::fail($sformatf("%s of lane %0d: copy %s word %0d written with %h outside a fill write",
                                                  FILL, LANE, COPY[copy], address, memory_data[64 * copy +: 64]));
          image[copy][address] = 64'd0;
          cleared++;
        end
      end

    // check the merged word and its source
    update = entered[2];
    if (rst === 1'b0 && update.valid) begin
      for (int field = 0; field < 4; field++)
        source[16 * field +: 16] = merge_from_write[field] === 1'b1 ? write_data[16 * field +: 16]
                                                                  : merge_stored[16 * field +: 16];
      if (merge_valid !== 1'b1)
        vtx_forwarding_report::fail($sformatf("%s: merge stage not valid two cycles after the update",
                                              where_of(update)));
      else if (source !== update.word_before)
        wrong_source(update, source);
      if (merge_valid === 1'b1 && merge_word !== entered[2].word_after)
        vtx_forwarding_report::fail($sformatf("%s: merged word %h, expected %h", where_of(entered[2]), merge_word,
                                              entered[2].word_after));
    end else if (rst === 1'b0 && merge_valid === 1'b1) begin
      vtx_forwarding_report::fail($sformatf("%s of lane %0d: merge stage valid with no update two cycles before",
                                            FILL, LANE));
    end

    // take the entering update into the image
    update.valid = 1'b0;
    if (rst === 1'b0 && upd_valid === 1'b1) begin
      if ($isunknown({upd_addr, upd_field, upd_weight, upd_sel})) begin
        vtx_forwarding_report::fail($sformatf("%s of lane %0d: update with unknown bits", FILL, LANE));
      end else begin
        update.valid = 1'b1;
        update.sel = upd_sel;
        update.address = upd_addr;
        update.field = upd_field;
        update.weight = upd_weight;
        update.distance = 5;
        for (int age = 4; age >= 1; age--)
          if (entered[age].valid && entered[age].sel == upd_sel && entered[age].address == upd_addr)
            update.distance = age;
        update.word_before = image[upd_sel][upd_addr];
        if ($isunknown(update.word_before))
          vtx_forwarding_report::fail($sformatf("%s: update of a word that was never cleared", where_of(update)));
        update.word_after = add_weight(update.word_before, upd_field, upd_weight, full);
        image[upd_sel][upd_addr] = update.word_after;
        updates[upd_sel][update.distance]++;
        if (full)
          saturated[upd_sel][update.distance]++;
        if (full && update.word_before[16 * upd_field +: 16] != 16'hffff)
          reached[upd_sel][update.distance]++;
      end
    end

    // move the updates on, all of them lost in a reset
    if (rst !== 1'b0) begin
      foreach (entered[age])
        entered[age].valid = 1'b0;
    end else begin
      for (int age = 4; age > 1; age--)
        entered[age] = entered[age - 1];
      entered[1] = update;
    end
  end

  // Report the counts, and hold the forwarding run to every distance and copy
  final begin
    bit covered;
    covered = 1'b1;
    for (int copy = 0; copy < 2; copy++) begin
      $display("forwarding: %s of lane %0d copy %s: updates at distance 1 to 4 and beyond %0d %0d %0d %0d %0d, saturated %0d %0d %0d %0d %0d, reaching 0xFFFF %0d %0d %0d %0d %0d",
               FILL, LANE, COPY[copy], updates[copy][1], updates[copy][2], updates[copy][3], updates[copy][4],
               updates[copy][5], saturated[copy][1], saturated[copy][2], saturated[copy][3], saturated[copy][4],
               saturated[copy][5], reached[copy][1], reached[copy][2], reached[copy][3], reached[copy][4],
               reached[copy][5]);
      for (int distance = 1; distance <= 4; distance++)
        covered &= updates[copy][distance] > 0;
      covered &= saturated[copy].sum() > 0;
    end
    $display("forwarding: %s of lane %0d: %0d fill writes checked, %0d other writes taken as clears", FILL, LANE,
             written, cleared);
    if ($test$plusargs("test=forwarding") && !covered)
      vtx_forwarding_report::fail($sformatf("%s of lane %0d: the forwarding run missed a distance, a copy or saturation",
                                            FILL, LANE));
    vtx_forwarding_report::summarize();
  end
endmodule

bind vtx_hist_fill vtx_fill_forwarding #(.FILL("histogram fill"), .LANE(LANE), .ADDRESS_BITS(6)) u_forwarding (
  .clk, .rst, .upd_valid, .upd_addr, .upd_weight, .upd_sel, .merge_valid, .merge_stored, .merge_word,
  .write_valid, .write_addr, .write_sel, .write_data,
  .upd_field        (upd_bin[1:0]),
  .merge_from_write (merge_from_write),
  .memory_write     (mem_wr_en),
  .memory_address   ({mem_wr_addr[1], mem_wr_addr[0]}),
  .memory_data      ({mem_wr_data[1], mem_wr_data[0]})
);

bind vtx_jet_fill vtx_fill_forwarding #(.FILL("jet-map fill"), .LANE(LANE), .ADDRESS_BITS(7)) u_forwarding (
  .clk, .rst, .upd_valid, .upd_addr, .upd_weight, .upd_sel, .merge_valid, .merge_stored, .merge_word,
  .write_valid, .write_addr, .write_sel, .write_data,
  .upd_field        (upd_eta[1:0]),
  .merge_from_write (merge_from_write),
  .memory_write     (mem_wr_en),
  .memory_address   ({mem_wr_addr[1], mem_wr_addr[0]}),
  .memory_data      ({mem_wr_data[1], mem_wr_data[0]})
);
