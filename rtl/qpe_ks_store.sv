module qpe_ks_store
  import qpe_pkg::*;
#(
  parameter int LIMIT = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_enable,
  input  logic                     scan_en,
  output logic                     slot_ready,
  output logic [2:0]               slot_index,
  input  logic                     slot_reserve,
  input  logic                     slot_poly,
  input  logic [NUM_ENGINES-1:0]   out_valid,
  output logic [NUM_ENGINES-1:0]   out_ready,
  input  logic [511:0]             out_block [NUM_ENGINES],
  input  logic [JOB_TAG_WIDTH-1:0] out_tag [NUM_ENGINES],
  output logic                     mask_valid,
  output logic                     mask_entry,
  output logic [39:0]              mask_bytes,
  output logic                     key_valid,
  input  logic                     key_ready,
  output logic [255:0]             key,
  output logic                     head_ready,
  output logic [2:0]               head_index,
  input  logic                     release_head,
  input  logic [2:0]               read_slot,
  input  logic [3:0]               read_word,
  output logic [31:0]              read_data,
  output logic                     empty
);

  // Keystream jobs are numbered 0 to 5 in issue order and Poly1305 key jobs 6 and 7 in turn. A key job is issued
  // only while fewer than two keys are outstanding, so no two outstanding keys share a tag.
  localparam logic [2:0] LAST_NUMBER = 3'd5;
  localparam logic [1:0] KEY_CODE = 2'b11;

  logic                   gated_clk;
  logic                   clock_enable;
  logic [2:0]             issue_number;
  logic [2:0]             take_number;
  logic                   issue_key;
  logic                   take_key_order;
  logic [2:0]             in_flight;
  logic [1:0]             keys_waiting;
  logic                   issue_stream;
  logic [NUM_ENGINES-1:0] is_mask;
  logic [NUM_ENGINES-1:0] is_key;
  logic [NUM_ENGINES-1:0] is_next;
  logic [NUM_ENGINES-1:0] mask_pick;
  logic [NUM_ENGINES-1:0] take_pick;
  logic                   take_mask;
  logic                   take_key;
  logic                   take_stream;
  logic [511:0]           take_block;
  logic [39:0]            take_mask_bytes;
  logic                   take_mask_entry;
  logic [1:0]             full;
  logic                   write;
  logic                   head;
  logic [1:0]             load;
  logic [1:0]             slot_clock;
  logic [31:0]            slot_word [2];

  // control clock gate
  assign clock_enable = in_flight != 3'd0 || keys_waiting != 2'd0 || full != 2'b00 || slot_reserve
                        || out_valid != '0 || mask_valid || !rst_n || !gate_enable;

  qpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // issue numbers
  assign issue_stream = slot_reserve && !slot_poly;
  assign slot_index = slot_poly ? {KEY_CODE, issue_key} : issue_number;
  assign slot_ready = slot_poly ? keys_waiting != 2'd2 : in_flight != 3'(LIMIT);

  // engine outputs by tag
  always_comb begin
    for (int n = 0; n < NUM_ENGINES; n++) begin
      is_mask[n] = out_valid[n] && out_tag[n][3];
      is_key[n] = out_valid[n] && !out_tag[n][3] && out_tag[n][2:0] == {KEY_CODE, take_key_order};
      is_next[n] = out_valid[n] && !out_tag[n][3] && out_tag[n][2:0] == take_number;
    end
  end

  // masks, lowest engine first
  always_comb begin
    mask_pick = '0;
    for (int n = NUM_ENGINES - 1; n >= 0; n--) begin
      if (is_mask[n]) begin
        mask_pick = '0;
        mask_pick[n] = 1'b1;
      end
    end
  end

  always_comb begin
    take_mask_bytes = '0;
    take_mask_entry = 1'b0;
    for (int n = 0; n < NUM_ENGINES; n++) begin
      take_mask_bytes |= {40{mask_pick[n]}} & out_block[n][39:0];
      take_mask_entry |= mask_pick[n] & out_tag[n][0];
    end
  end

  assign take_mask = is_mask != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= take_mask;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_mask) begin
      mask_entry <= take_mask_entry;
      mask_bytes <= take_mask_bytes;
    end
  end

  // Poly1305 key first, then the next keystream block, through one select
  assign take_key = is_key != '0 && key_ready;
  assign take_stream = is_next != '0 && !take_key && !full[write];
  assign take_pick = take_key ? is_key : is_next;

  always_comb begin
    take_block = '0;
    for (int n = 0; n < NUM_ENGINES; n++) begin
      take_block |= {512{take_pick[n]}} & out_block[n];
    end
  end

  assign key_valid = is_key != '0;
  assign key = take_block[255:0];
  assign out_ready = mask_pick | (take_key ? is_key : '0) | (take_stream ? is_next : '0);

  // keystream slots
  // A slot's gate is its only load enable, so it must not be forced on by gate_enable.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [511:0] block;

    assign load[s] = take_stream && write == 1'(s);

    qpe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      block <= take_block;
    end

    assign slot_word[s] = block[32 * read_word +: 32];
  end

  assign read_data = slot_word[read_slot[0]];

  // order and occupancy
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_number <= '0;
      take_number <= '0;
      issue_key <= 1'b0;
      take_key_order <= 1'b0;
      in_flight <= '0;
      keys_waiting <= '0;
      full <= '0;
      write <= 1'b0;
      head <= 1'b0;
    end else begin
      if (issue_stream) begin
        issue_number <= issue_number == LAST_NUMBER ? 3'd0 : issue_number + 3'd1;
      end
      if (take_stream) begin
        take_number <= take_number == LAST_NUMBER ? 3'd0 : take_number + 3'd1;
        full[write] <= 1'b1;
        write <= !write;
      end
      if (slot_reserve && slot_poly) begin
        issue_key <= !issue_key;
      end
      if (take_key) begin
        take_key_order <= !take_key_order;
      end
      if (release_head) begin
        full[head] <= 1'b0;
        head <= !head;
      end
      in_flight <= in_flight + 3'(issue_stream) - 3'(release_head);
      keys_waiting <= keys_waiting + 2'(slot_reserve && slot_poly) - 2'(take_key);
    end
  end

  assign head_ready = full[head];
  assign head_index = {2'b00, head};
  assign empty = in_flight == 3'd0 && keys_waiting == 2'd0 && !mask_valid;

endmodule
