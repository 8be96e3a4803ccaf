module qpe_poly1305 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_enable,
  input  logic         scan_en,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [255:0] key,
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [31:0]  msg_data,
  input  logic         msg_last,
  input  logic         tag_valid,
  output logic         tag_ready,
  input  logic [127:0] tag,
  output logic         result_valid,
  output logic         result_pass
);

  localparam int R_W = 106;
  localparam int DIGIT_W = 44;
  localparam int GROUPS = DIGIT_W / 2;
  localparam int ACC_W = 175;
  localparam int TREE_ROWS = GROUPS + 11;
  localparam int RESOLVE_W = 132;
  localparam int UPPER_W = RESOLVE_W - DIGIT_W;
  // minus the sum of the row biases 2^(131 + 2j), mod p
  localparam logic [129:0] BIAS_CANCEL = 130'h3ffffffffffffffffffffcaaaaaaaaaa9;

  logic                                gated_clk;
  logic                                clock_enable;
  logic [1:0]                          phase;
  logic                                first_block;
  logic                                block_first;
  logic                                last_block;
  logic                                h_pending;
  logic                                resolve_ready;
  logic                                start_block;
  logic                                flush;
  logic                                resolve;
  logic                                resolve_sum;
  logic                                next_r_full;
  logic                                next_s_full;
  logic                                key_accept;
  logic                                key_clk;
  logic [R_W-1:0]                      next_r;
  logic [127:0]                        next_s;
  logic                                key_load;
  logic                                message_r_clk;
  logic [R_W-1:0]                      message_r;
  logic [123:0]                        r;
  logic                                s_move;
  logic                                message_s_clk;
  logic                                message_s_full;
  logic [127:0]                        message_s;
  logic [127:0]                        block;
  logic [2:0]                          block_words;
  logic                                block_last;
  logic                                block_full;
  logic                                word_accept;
  logic [1:0]                          word_position;
  logic [40:0]                         r_high_times_5;
  logic [84:0]                         r_middle_times_5;
  logic [129:0]                        multiple;
  logic [DIGIT_W-1:0]                  next_digit;
  logic [GROUPS-1:0]                   booth_one;
  logic [GROUPS-1:0]                   booth_two;
  logic [GROUPS-1:0]                   booth_negative;
  logic                                booth_top;
  logic [2:0][ACC_W-1:0]               acc;
  logic                                acc_clear;
  logic [2:0][ACC_W-1:0]               acc_kept;
  logic [TREE_ROWS-1:0][ACC_W-1:0]     tree_rows;
  logic [2:0][ACC_W-1:0]               tree_out;
  logic [128:0]                        addend;
  logic [9:0][RESOLVE_W-1:0]           resolve_rows;
  logic [1:0][RESOLVE_W-1:0]           resolve_out;
  logic [DIGIT_W-1:0]                  low_digit;
  logic                                low_carry;
  logic [UPPER_W-1:0]                  upper_sum;
  logic [UPPER_W-1:0]                  upper_carry;
  logic                                upper_carry_in;
  logic [DIGIT_W-1:0]                  upper_digit;
  logic                                upper_carry_out;
  logic                                check_ready;
  logic                                check_busy;
  logic                                check_done;

  // r without its clamped bits
  function automatic logic [R_W-1:0] pack_r(input logic [127:0] value);
    return {value[123:98], value[91:66], value[59:34], value[27:0]};
  endfunction

  function automatic logic [123:0] unpack_r(input logic [R_W-1:0] value);
    return {value[105:80], 6'd0, value[79:54], 6'd0, value[53:28], 6'd0, value[27:0]};
  endfunction

  // clock gate, forced on in reset
  assign clock_enable = key_valid || next_s_full || msg_valid || block_words != 3'd0 || phase != 2'd0 || h_pending
                     || check_busy || result_valid || !rst_n || !gate_enable;

  qpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block register, filled one word a cycle while the block before it is multiplied
  assign block_full = block_words == 3'd4;
  assign msg_ready = !block_full || start_block;
  assign word_accept = msg_valid && msg_ready;
  assign word_position = start_block ? 2'd0 : block_words[1:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      block_words <= '0;
    end else if (word_accept) begin
      block_words <= {1'b0, word_position} + 3'd1;
    end else if (start_block) begin
      block_words <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_accept) begin
      for (int w = 0; w < 4; w++) begin
        if (word_position == 2'(w)) begin
          block[32 * w +: 32] <= msg_data;
        end
      end
      block_last <= msg_last;
    end
  end

  // block sequencing
  // A block takes a resolve cycle (phase 0) and three digit cycles. The h of a finished message is resolved
  // for the tag in the resolve cycle of the next message's first block, whose digits come straight from the
  // block register, so a message costs no cycle beyond its blocks.
  assign check_ready = tag_valid && message_s_full && !check_busy;
  assign resolve_ready = phase == 2'd0 && (!h_pending || check_ready);
  assign start_block = resolve_ready && block_full && (!first_block || next_r_full);
  assign flush = resolve_ready && h_pending;
  assign resolve = start_block || flush;
  assign resolve_sum = flush || (start_block && !first_block);
  assign key_load = start_block && first_block;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= '0;
      first_block <= 1'b1;
      block_first <= 1'b0;
      last_block <= 1'b0;
      h_pending <= 1'b0;
    end else begin
      if (start_block) begin
        phase <= 2'd1;
        first_block <= 1'b0;
        block_first <= first_block;
        last_block <= block_last;
      end else if (phase != 2'd0) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3 && last_block) begin
          first_block <= 1'b1;
          h_pending <= 1'b1;
        end
      end
      if (flush) begin
        h_pending <= 1'b0;
      end
    end
  end

  // key buffer for the next message
  // With messages back to back the next message's first block follows the last one at once, while the
  // check still reads s for three cycles. r therefore leaves the buffer at the message start and s only
  // once the previous check is done, and the buffer takes a key only when both have left.
  assign key_ready = !next_r_full && !next_s_full;
  assign key_accept = key_valid && key_ready;
  assign s_move = next_s_full && (!message_s_full || check_done);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_r_full <= 1'b0;
      next_s_full <= 1'b0;
      message_s_full <= 1'b0;
    end else begin
      if (key_accept) begin
        next_r_full <= 1'b1;
        next_s_full <= 1'b1;
      end
      if (key_load) begin
        next_r_full <= 1'b0;
      end
      if (s_move) begin
        next_s_full <= 1'b0;
        message_s_full <= 1'b1;
      end else if (check_done) begin
        message_s_full <= 1'b0;
      end
    end
  end

  qpe_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_accept),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    next_r <= pack_r(key[127:0]);
    next_s <= key[255:128];
  end

  // key of the running message
  qpe_clock_gate u_message_r_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (message_r_clk)
  );

  always_ff @(posedge message_r_clk) begin
    message_r <= next_r;
  end

  qpe_clock_gate u_message_s_gate (
    .clk         (clk),
    .enable      (s_move),
    .test_enable (scan_en),
    .gated_clk   (message_s_clk)
  );

  always_ff @(posedge message_s_clk) begin
    message_s <= next_s;
  end

  assign r = unpack_r(message_r);

  // multiples of r
  // r * 2^44 mod p is r[85:0] << 44 plus 5 * r[123:86], and r * 2^88 mod p is r[41:0] << 88 plus
  // 5 * r[123:42]. The times-five terms fit below the shifted ones, so each multiple needs one short add.
  qpe_prefix_adder #(.WIDTH(41)) u_add_high (
    .a         (41'(r[123:86])),
    .b         ({1'b0, r[123:86], 2'b00}),
    .carry_in  (1'b0),
    .sum       (r_high_times_5),
    .carry_out ()
  );

  qpe_prefix_adder #(.WIDTH(85)) u_add_middle (
    .a         (85'(r[123:42])),
    .b         ({1'b0, r[123:42], 2'b00}),
    .carry_in  (1'b0),
    .sum       (r_middle_times_5),
    .carry_out ()
  );

  // multiple for the digit of the next cycle
  // r of a message is registered at its first resolve cycle, so the first multiple comes from the buffer.
  always_ff @(posedge gated_clk) begin
    if (phase == 2'd1) begin
      multiple <= {r[85:0], 3'd0, r_high_times_5};
    end else if (phase == 2'd2) begin
      multiple <= {r[41:0], 3'd0, r_middle_times_5};
    end else begin
      multiple <= 130'(unpack_r(first_block ? next_r : message_r));
    end
  end

  // resolve of h + m into the low digit, with the upper bits kept in carry-save form
  assign addend = first_block ? '0 : {1'b1, block};

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      resolve_rows[2 * row] = RESOLVE_W'(acc[row][ACC_W-1:130]);
      resolve_rows[2 * row + 1] = RESOLVE_W'({acc[row][ACC_W-1:130], 2'b00});
      resolve_rows[6 + row] = RESOLVE_W'(acc[row][129:0]);
    end
    resolve_rows[9] = RESOLVE_W'(addend);
  end

  qpe_csa_tree #(
    .ROWS    (10),
    .WIDTH   (RESOLVE_W),
    .OUTPUTS (2)
  ) u_resolve_tree (
    .rows    (resolve_rows),
    .reduced (resolve_out)
  );

  qpe_prefix_adder #(
    .WIDTH (DIGIT_W),
    .KEEP  (1'b1)
  ) u_add_low (
    .a         (resolve_out[0][DIGIT_W-1:0]),
    .b         (resolve_out[1][DIGIT_W-1:0]),
    .carry_in  (1'b0),
    .sum       (low_digit),
    .carry_out (low_carry)
  );

  // upper digits, one a cycle after the resolve
  // A first block that starts in the cycle after a flush must not reload these registers, which still hold
  // the last digit of the flushed h.
  always_ff @(posedge gated_clk) begin
    if (resolve_sum) begin
      upper_sum <= resolve_out[0][RESOLVE_W-1:DIGIT_W];
      upper_carry <= resolve_out[1][RESOLVE_W-1:DIGIT_W];
      upper_carry_in <= low_carry;
    end else begin
      upper_sum <= upper_sum >> DIGIT_W;
      upper_carry <= upper_carry >> DIGIT_W;
      upper_carry_in <= upper_carry_out;
    end
  end

  qpe_prefix_adder #(.WIDTH(DIGIT_W)) u_add_upper (
    .a         (upper_sum[DIGIT_W-1:0]),
    .b         (upper_carry[DIGIT_W-1:0]),
    .carry_in  (upper_carry_in),
    .sum       (upper_digit),
    .carry_out (upper_carry_out)
  );

  // digit for the next cycle, zero between blocks
  always_comb begin
    if (start_block) begin
      next_digit = first_block ? block[43:0] : low_digit;
    end else if (phase == 2'd1) begin
      next_digit = block_first ? block[87:44] : upper_digit;
    end else if (phase == 2'd2) begin
      next_digit = block_first ? {4'b0001, block[127:88]} : upper_digit;
    end else begin
      next_digit = '0;
    end
  end

  // radix-4 Booth selects, registered so that the recoder stays out of the loop
  // Group j takes bits 2j + 1 to 2j - 1 and weighs -2, 1 and 1. Its -2 at bit 43 is made good by a last
  // group that adds the multiple at bit 44.
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < GROUPS; j++) begin
      logic low;
      low = j == 0 ? 1'b0 : next_digit[2 * j - 1];
      booth_one[j] <= next_digit[2 * j] ^ low;
      booth_two[j] <= next_digit[2 * j + 1] ? !next_digit[2 * j] && !low : next_digit[2 * j] && low;
      booth_negative[j] <= next_digit[2 * j + 1];
    end
    booth_top <= next_digit[DIGIT_W-1];
  end

  // one digit times its multiple into the three-row carry-save sum, with the bits above 130 of the sum
  // before coming back times five
  // A signed row is 2^131 plus its multiple, so that no row is negative and the fold stays exact. A negated
  // row is the complement, and its carry-in goes to the free low bits of the row above. The constant row
  // cancels the biases mod p.
  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      logic [130:0] magnitude;
      magnitude = booth_two[j] ? {multiple, 1'b0} : booth_one[j] ? {1'b0, multiple} : '0;
      tree_rows[j] = ACC_W'({!booth_negative[j], magnitude ^ {131{booth_negative[j]}}}) << (2 * j);
      if (j > 0) begin
        tree_rows[j][2 * j - 2] = booth_negative[j - 1];
      end
    end
    tree_rows[GROUPS] = booth_top ? ACC_W'(multiple) << DIGIT_W : '0;
    tree_rows[GROUPS][DIGIT_W - 2] = booth_negative[GROUPS - 1];
    tree_rows[GROUPS + 1] = ACC_W'(BIAS_CANCEL);
    for (int row = 0; row < 3; row++) begin
      acc_kept[row] = acc_clear ? '0 : acc[row];
      tree_rows[GROUPS + 2 + row] = ACC_W'(acc_kept[row][129:0]);
      tree_rows[GROUPS + 5 + 2 * row] = ACC_W'(acc_kept[row][ACC_W-1:130]);
      tree_rows[GROUPS + 6 + 2 * row] = ACC_W'({acc_kept[row][ACC_W-1:130], 2'b00});
    end
  end

  qpe_csa_tree #(
    .ROWS    (TREE_ROWS),
    .WIDTH   (ACC_W),
    .OUTPUTS (3)
  ) u_product_tree (
    .rows    (tree_rows),
    .reduced (tree_out)
  );

  // The sum is loaded every cycle. Between blocks the digit is zero, so the tree only folds the sum, which
  // keeps its value mod p while h waits for the tag. The resolve cycle takes the sum, and the tree drops it
  // in the cycle after, which keeps the clear off the end of the loop.
  always_ff @(posedge gated_clk) begin
    acc <= tree_out;
    acc_clear <= resolve;
  end

  qpe_poly1305_final u_final (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (flush),
    .busy         (check_busy),
    .done         (check_done),
    .first_digit  (low_digit),
    .next_digit   (upper_digit),
    .s            (message_s),
    .tag_ready    (tag_ready),
    .tag          (tag),
    .result_valid (result_valid),
    .result_pass  (result_pass)
  );

endmodule
