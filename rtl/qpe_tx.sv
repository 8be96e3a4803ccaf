module qpe_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_enable,
  input  logic         scan_en,
  input  logic         class_push,
  input  logic         class_malformed,
  output logic         class_ready,
  input  logic         length_push,
  input  logic [15:0]  length_bytes,
  output logic         length_ready,
  input  logic [9:0]   write_pointer,
  output logic [9:0]   read_pointer,
  output logic         buffer_read_valid,
  output logic [8:0]   buffer_read_address,
  input  logic [31:0]  buffer_read_data,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_index,
  output logic         info_ready,
  output logic [1:0]   info_slot,
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic [63:0]  fill_id,
  input  logic         fill_hit,
  input  logic         fill_phase,
  input  logic         header_valid,
  input  logic [1:0]   header_slot,
  input  logic [7:0]   header_first,
  input  logic [61:0]  header_number,
  input  logic         cancel_valid,
  input  logic [7:0]   cancel_index,
  output logic         cancel_done,
  input  logic         ks_head_ready,
  input  logic [2:0]   ks_head_index,
  output logic         ks_release,
  output logic [2:0]   ks_read_slot,
  output logic [3:0]   ks_read_word,
  input  logic [31:0]  ks_read_data,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [31:0]  msg_data,
  output logic         msg_last,
  output logic         tag_valid,
  input  logic         tag_ready,
  output logic [127:0] tag,
  input  logic         result_valid,
  input  logic         result_pass,
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         writeback_valid,
  input  logic         writeback_ready,
  output logic [7:0]   writeback_index,
  output logic [63:0]  writeback_id,
  output logic [61:0]  writeback_number,
  output logic         writeback_phase,
  output logic         idle
);

  localparam int PACKET_DEPTH = 8;
  localparam int INFO_DEPTH = 4;
  localparam int OUT_DEPTH = 16;
  localparam int WORD_DEPTH = 8;
  localparam int LIMB_DEPTH = 4;
  localparam int RESULT_DEPTH = 4;
  localparam int SHOW_BITS = 53;
  localparam int SHOW_GROUPS = 14;

  localparam logic [1:0] MODE_MALFORMED = 2'd0;
  localparam logic [1:0] MODE_MISS = 2'd1;
  localparam logic [1:0] MODE_DECRYPT = 2'd2;

  localparam logic [2:0] GEN_START = 3'd0;
  localparam logic [2:0] GEN_AAD = 3'd1;
  localparam logic [2:0] GEN_TEXT = 3'd2;
  localparam logic [2:0] GEN_PAD = 3'd3;
  localparam logic [2:0] GEN_LENGTH = 3'd4;
  localparam logic [2:0] GEN_DRAIN = 3'd5;

  logic         gated_clk;
  logic         clock_enable;
  logic         busy;

  // packet class and length fifos
  logic         class_data [PACKET_DEPTH];
  logic [2:0]   class_write;
  logic [2:0]   class_read;
  logic [3:0]   class_count;
  logic         class_pop;
  logic [15:0]  length_data [PACKET_DEPTH];
  logic [2:0]   length_write;
  logic [2:0]   length_read;
  logic [3:0]   length_count;
  logic         length_pop;

  // looked-up packets
  logic [7:0]   info_index [INFO_DEPTH];
  logic         info_allowed [INFO_DEPTH];
  logic         info_filled [INFO_DEPTH];
  logic         info_hit [INFO_DEPTH];
  logic         info_phase [INFO_DEPTH];
  logic         info_header [INFO_DEPTH];
  logic [63:0]  info_id [INFO_DEPTH];
  logic [4:0]   info_first [INFO_DEPTH];
  logic [61:0]  info_number [INFO_DEPTH];
  logic [1:0]   info_tail;
  logic [1:0]   info_reader;
  logic [1:0]   info_stage;
  logic [1:0]   info_head;
  logic [2:0]   info_count;
  logic         info_pop;
  logic         cancel_lookup;

  // reader
  logic         reader_active;
  logic [1:0]   reader_mode;
  logic [1:0]   reader_code;
  logic [13:0]  reader_word;
  logic         reader_known;
  logic [16:0]  reader_remaining;
  logic [3:0]   reader_ks_word;
  logic         reader_ks_used;
  logic         reader_start;
  logic         reader_loading;
  logic [9:0]   reader_distance;
  logic         reader_issued;
  logic         reader_load;
  logic         reader_issue;
  logic         reader_last;
  logic         reader_available;
  logic         reader_credit;
  logic         reader_need_ks;
  logic         reader_tag_free;
  logic         tag_busy;
  logic         reader_room;
  logic [1:0]   reader_first_text;
  logic [1:0]   reader_shift;
  logic [4:0]   reader_clamped;
  logic [2:0]   start_mode;
  logic [2:0]   decrypt_outstanding;
  logic [2:0]   decrypt_result_count;

  // read pipeline
  logic [2:0]   pipe_valid;
  logic [1:0]   pipe_mode [3];
  logic [1:0]   pipe_code [3];
  logic [4:0]   pipe_remaining [3];
  logic [1:0]   pipe_position [3];
  logic [1:0]   pipe_header_word [3];
  logic         pipe_need_ks [3];
  logic         pipe_last [3];
  logic         pipe_ks_slot;
  logic [3:0]   pipe_ks_word;
  logic [31:0]  pipe_ks [2];
  logic [31:0]  pipe_data;

  // substitution, decryption and tag capture
  logic [1:0]   stage_code;
  logic [31:0]  stage_number;
  logic [1:0]   number_shift [4];
  logic [7:0]   number_byte [4];
  logic [31:0]  clear_word;
  logic [31:0]  ks_current;
  logic [31:0]  ks_previous;
  logic [63:0]  ks_pair;
  logic [31:0]  ks_aligned;
  logic [3:0]   text_bytes;
  logic [3:0]   pipe_text_bytes;
  logic         pipe_out_word;
  logic         pipe_out_last;
  logic [3:0]   pipe_out_keep;
  logic [31:0]  plain_word;
  logic         out_word;
  logic         out_last;
  logic [2:0]   out_count_bytes;
  logic [3:0]   out_keep;
  logic [31:0]  out_data;
  logic [127:0] tag_window;
  logic [159:0] tag_source;

  // output fifo
  logic [31:0]  out_fifo_data [OUT_DEPTH];
  logic [3:0]   out_fifo_keep [OUT_DEPTH];
  logic         out_fifo_last [OUT_DEPTH];
  logic [1:0]   out_fifo_mode [OUT_DEPTH];
  logic [4:0]   out_write;
  logic [4:0]   out_read;
  logic [4:0]   out_count;
  logic         out_push;
  logic         out_pop;
  logic         head_result;
  logic         head_info;
  logic         head_ok;
  logic         load_output;
  logic [1:0]   head_mode;
  logic         head_last;
  logic [15:0]  head_user;
  logic [1:0]   show_valid;
  logic         show_fill;
  logic         show_pointer;
  logic [SHOW_GROUPS-1:0] show_select;
  logic [SHOW_BITS-1:0] show_word [2];
  logic [SHOW_BITS-1:0] show_out;
  logic         transfer;
  logic         writeback_free;
  logic         writeback_load;
  logic         cancel_head;

  // Poly1305 message
  logic [31:0]  word_fifo_data [WORD_DEPTH];
  logic [1:0]   word_fifo_code [WORD_DEPTH];
  logic [4:0]   word_fifo_remaining [WORD_DEPTH];
  logic         word_fifo_last [WORD_DEPTH];
  logic [2:0]   word_write;
  logic [2:0]   word_read;
  logic [3:0]   word_count;
  logic         word_push;
  logic         word_pop;
  logic [2:0]   gen_state;
  logic [1:0]   gen_step;
  logic         gen_ready;
  logic [31:0]  gen_before;
  logic [31:0]  gen_last_word;
  logic [4:0]   gen_remaining;
  logic [1:0]   gen_code;
  logic         gen_end;
  logic [15:0]  gen_text_length;
  logic [13:0]  gen_text_words;
  logic [2:0]   gen_last_bytes;
  logic [1:0]   gen_limb_phase;
  logic         gen_emit;
  logic         gen_text_end;
  logic         gen_next;
  logic [31:0]  gen_limb;
  logic         gen_limb_last;
  logic [1:0]   gen_shift;
  logic [5:0]   gen_valid_sum;
  logic [2:0]   gen_valid_bytes;
  logic [31:0]  aad_limb;
  logic [31:0]  text_limb;
  logic [31:0]  limb_fifo_data [LIMB_DEPTH];
  logic         limb_fifo_last [LIMB_DEPTH];
  logic [1:0]   limb_write;
  logic [1:0]   limb_read;
  logic [2:0]   limb_count;
  logic         limb_space;
  logic         msg_pop;

  logic         result_fifo [RESULT_DEPTH];
  logic [1:0]   result_write;
  logic [1:0]   result_read;
  logic         result_pop;

  // clock gate
  assign clock_enable = busy || class_push || length_push || lookup_valid || fill_valid || header_valid
                        || cancel_valid || cancel_done || result_valid || !rst_n || !gate_enable;

  qpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // class and length fifos
  assign class_ready = class_count <= 4'(PACKET_DEPTH - 2);
  assign length_ready = length_count <= 4'(PACKET_DEPTH - 2);

  always_ff @(posedge gated_clk) begin
    if (class_push) begin
      class_data[class_write] <= class_malformed;
    end
    if (length_push) begin
      length_data[length_write] <= length_bytes;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      class_write <= '0;
      class_read <= '0;
      class_count <= '0;
      length_write <= '0;
      length_read <= '0;
      length_count <= '0;
    end else begin
      if (class_push) begin
        class_write <= class_write + 3'd1;
      end
      if (class_pop) begin
        class_read <= class_read + 3'd1;
      end
      class_count <= class_count + 4'(class_push) - 4'(class_pop);
      if (length_push) begin
        length_write <= length_write + 3'd1;
      end
      if (length_pop) begin
        length_read <= length_read + 3'd1;
      end
      length_count <= length_count + 4'(length_push) - 4'(length_pop);
    end
  end

  // packet information, reserved at lookup and kept until the last word leaves
  assign info_ready = info_count != 3'(INFO_DEPTH);
  assign info_slot = info_tail;
  assign cancel_lookup = cancel_valid && lookup_index == cancel_index;

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < INFO_DEPTH; e++) begin
      if (cancel_valid && info_index[e] == cancel_index) begin
        info_allowed[e] <= 1'b0;
      end
    end
    if (lookup_valid) begin
      info_allowed[info_tail] <= !cancel_lookup;
      info_filled[info_tail] <= 1'b0;
      info_header[info_tail] <= 1'b0;
    end
    if (fill_valid) begin
      info_filled[fill_slot] <= 1'b1;
    end
    if (header_valid) begin
      info_header[header_slot] <= 1'b1;
    end
  end

  for (genvar e = 0; e < INFO_DEPTH; e++) begin : g_info
    logic        lookup_clock;
    logic        fill_clock;
    logic        header_clock;
    logic [7:0]  index;
    logic        hit;
    logic        phase;
    logic [63:0] id;
    logic [4:0]  first;
    logic [61:0] number;

    qpe_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_valid && info_tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (lookup_clock)
    );

    qpe_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_valid && fill_slot == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (fill_clock)
    );

    qpe_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_valid && header_slot == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge lookup_clock) begin
      index <= lookup_index;
    end

    always_ff @(posedge fill_clock) begin
      hit <= fill_hit;
      phase <= fill_phase;
      id <= fill_id;
    end

    always_ff @(posedge header_clock) begin
      first <= header_first[4:0];
      number <= header_number;
    end

    assign info_index[e] = index;
    assign info_hit[e] = hit;
    assign info_phase[e] = phase;
    assign info_id[e] = id;
    assign info_first[e] = first;
    assign info_number[e] = number;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      info_tail <= '0;
      info_head <= '0;
      info_count <= '0;
    end else begin
      if (lookup_valid) begin
        info_tail <= info_tail + 2'd1;
      end
      if (info_pop) begin
        info_head <= info_head + 2'd1;
      end
      info_count <= info_count + 3'(lookup_valid) - 3'(info_pop);
    end
  end

  // reader: one buffer word a cycle once its keystream word is ready
  always_comb begin
    start_mode = 3'b000;
    if (class_count != 4'd0) begin
      if (class_data[class_read]) begin
        start_mode = {1'b1, MODE_MALFORMED};
      end else if (info_filled[info_reader] && !info_hit[info_reader]) begin
        start_mode = {1'b1, MODE_MISS};
      end else if (info_filled[info_reader] && info_header[info_reader]) begin
        start_mode = {1'b1, MODE_DECRYPT};
      end
    end
  end

  assign reader_start = !reader_active && start_mode[2];
  assign reader_load = reader_active && !reader_known && !reader_loading && length_count != 4'd0;
  // the distance to the writer is a cycle old, so a word issued since then is taken off
  assign reader_available = reader_known || reader_distance >= (reader_issued ? 10'd6 : 10'd5);
  // room in both fifos for every word in flight, counted a cycle early with a word issued in this cycle
  assign reader_room = 32'(out_count) + 32'(pipe_valid[0]) + 32'(pipe_valid[1]) + 32'(pipe_valid[2]) + 32'(reader_issue)
                       < OUT_DEPTH
                       && 32'(word_count) + 32'(pipe_valid[0]) + 32'(pipe_valid[1]) + 32'(pipe_valid[2]) + 32'(reader_issue)
                       < WORD_DEPTH;
  assign reader_last = reader_known && reader_remaining <= 17'd4;

  // hl = 10 + code, so the first ciphertext byte is in word 2 (code 0, 1) or 3 (code 2, 3)
  assign reader_first_text = reader_code[1] ? 2'd3 : 2'd2;
  assign reader_shift = reader_code + 2'd2;
  assign reader_need_ks = reader_mode == MODE_DECRYPT && reader_word >= 14'(reader_first_text)
                          && (!reader_known || reader_remaining > 17'd16 + 17'(reader_shift));
  assign reader_tag_free = !(reader_mode == MODE_DECRYPT && reader_last)
                           || (!tag_busy && decrypt_outstanding != 3'(RESULT_DEPTH));
  assign reader_issue = reader_active && !reader_load && !reader_loading && reader_available
                        && reader_credit && (!reader_need_ks || ks_head_ready) && reader_tag_free;

  assign class_pop = reader_issue && reader_last;
  assign length_pop = reader_issue && reader_last;
  assign ks_release = reader_issue && (reader_need_ks && (reader_ks_word == 4'd15 || reader_last)
                                       || !reader_need_ks && reader_last && reader_ks_used);
  assign buffer_read_valid = reader_issue;
  assign buffer_read_address = read_pointer[8:0];

  always_comb begin
    if (!reader_known || reader_remaining >= 17'd31) begin
      reader_clamped = 5'd31;
    end else begin
      reader_clamped = reader_remaining[4:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_known <= 1'b0;
      reader_loading <= 1'b0;
      reader_issued <= 1'b0;
      reader_credit <= 1'b0;
      tag_busy <= 1'b0;
      read_pointer <= '0;
      reader_ks_word <= '0;
      reader_ks_used <= 1'b0;
      info_reader <= '0;
    end else begin
      if (reader_start) begin
        reader_active <= 1'b1;
        reader_mode <= start_mode[1:0];
        reader_code <= info_first[info_reader][1:0];
        reader_word <= '0;
        reader_known <= length_count != 4'd0;
        reader_remaining <= {1'b0, length_data[length_read]};
      end
      reader_issued <= reader_issue;
      reader_credit <= reader_room;
      if (reader_issue && reader_last && reader_mode == MODE_DECRYPT) begin
        tag_busy <= 1'b1;
      end else if (tag_valid && tag_ready) begin
        tag_busy <= 1'b0;
      end
      reader_loading <= reader_load;
      if (reader_loading) begin
        reader_known <= 1'b1;
        reader_remaining <= {1'b0, length_data[length_read]} - {1'b0, reader_word, 2'b00};
      end
      if (reader_issue) begin
        read_pointer <= read_pointer + 10'd1;
        reader_word <= reader_word + 14'd1;
        reader_remaining <= reader_remaining - 17'd4;
        if (reader_need_ks) begin
          reader_ks_word <= reader_ks_word + 4'd1;
          reader_ks_used <= reader_ks_word != 4'd15;
        end
        if (reader_last) begin
          reader_active <= 1'b0;
          reader_known <= 1'b0;
          reader_ks_word <= '0;
          reader_ks_used <= 1'b0;
          if (reader_mode != MODE_MALFORMED) begin
            info_reader <= info_reader + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], reader_issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_mode[0] <= reader_mode;
    pipe_code[0] <= reader_code;
    pipe_remaining[0] <= reader_clamped;
    if (reader_word < 14'(reader_first_text)) begin
      pipe_position[0] <= 2'd0;
    end else if (reader_word == 14'(reader_first_text)) begin
      pipe_position[0] <= 2'd1;
    end else begin
      pipe_position[0] <= 2'd2;
    end
    if (reader_word < 14'd4) begin
      pipe_header_word[0] <= reader_word[1:0];
    end else begin
      pipe_header_word[0] <= 2'd1;
    end
    pipe_need_ks[0] <= reader_need_ks;
    pipe_last[0] <= reader_last;
    pipe_ks_slot <= ks_head_index[0];
    pipe_ks_word <= reader_ks_word;
    for (int s = 1; s < 3; s++) begin
      pipe_mode[s] <= pipe_mode[s - 1];
      pipe_code[s] <= pipe_code[s - 1];
      pipe_remaining[s] <= pipe_remaining[s - 1];
      pipe_position[s] <= pipe_position[s - 1];
      pipe_header_word[s] <= pipe_header_word[s - 1];
      pipe_need_ks[s] <= pipe_need_ks[s - 1];
      pipe_last[s] <= pipe_last[s - 1];
    end
    pipe_ks[0] <= ks_read_data;
    pipe_ks[1] <= pipe_ks[0];
    pipe_data <= buffer_read_data;
    reader_distance <= write_pointer - read_pointer;
  end

  assign ks_read_slot = {2'b00, pipe_ks_slot};
  assign ks_read_word = pipe_ks_word;

  // header substitution; only words 0, 2 and 3 can hold header bytes that were masked
  // The packet-number bytes are the low bytes of the recovered number, most significant first. Only the low five
  // bits of the first byte are masked, so only those are kept.
  assign stage_code = info_first[info_stage][1:0];
  assign stage_number = info_number[info_stage][31:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      number_shift[k] = stage_code - 2'(k);
      number_byte[k] = stage_number[8 * number_shift[k] +: 8];
    end
  end

  always_comb begin
    clear_word = pipe_data;
    if (pipe_mode[2] == MODE_DECRYPT) begin
      if (pipe_header_word[2] == 2'd0) begin
        clear_word[4:0] = info_first[info_stage];
      end
      if (pipe_header_word[2] == 2'd2) begin
        for (int k = 0; k < 3; k++) begin
          if (2'(k) <= stage_code) begin
            clear_word[8 * k + 8 +: 8] = number_byte[k];
          end
        end
      end
      if (pipe_header_word[2] == 2'd3 && stage_code == 2'd3) begin
        clear_word[7:0] = number_byte[3];
      end
    end
  end

  // the keystream is rotated by hl mod 4 against the stream words
  assign ks_current = pipe_need_ks[2] ? pipe_ks[1] : 32'd0;
  assign ks_pair = {ks_current, ks_previous};

  always_comb begin
    case (pipe_code[2])
      2'd0: ks_aligned = ks_pair[47:16];
      2'd1: ks_aligned = ks_pair[39:8];
      2'd2: ks_aligned = ks_pair[63:32];
      default: ks_aligned = ks_pair[55:24];
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      text_bytes[k] = pipe_mode[1] == MODE_DECRYPT && 5'(k) + 5'd16 < pipe_remaining[1]
                      && (pipe_position[1] == 2'd2
                          || pipe_position[1] == 2'd1 && 2'(k) >= pipe_code[1] + 2'd2);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      plain_word[8 * k +: 8] = clear_word[8 * k +: 8] ^ (pipe_text_bytes[k] ? ks_aligned[8 * k +: 8] : 8'd0);
    end
  end

  always_comb begin
    if (pipe_mode[1] == MODE_DECRYPT) begin
      out_word = pipe_remaining[1] > 5'd16;
      out_last = pipe_remaining[1] <= 5'd20;
      out_count_bytes = 3'(pipe_remaining[1] - 5'd16);
    end else begin
      out_word = 1'b1;
      out_last = pipe_last[1];
      out_count_bytes = 3'(pipe_remaining[1]);
    end
    if (!out_last) begin
      out_count_bytes = 3'd4;
    end
    case (out_count_bytes)
      3'd1: out_keep = 4'b0001;
      3'd2: out_keep = 4'b0011;
      3'd3: out_keep = 4'b0111;
      default: out_keep = 4'b1111;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    pipe_text_bytes <= text_bytes;
    pipe_out_word <= out_word;
    pipe_out_last <= out_last;
    pipe_out_keep <= out_keep;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_data[8 * k +: 8] = pipe_out_keep[k] ? plain_word[8 * k +: 8] : 8'd0;
    end
  end

  assign out_push = pipe_valid[2] && pipe_out_word;
  assign word_push = pipe_valid[2] && pipe_mode[2] == MODE_DECRYPT;

  // the tag is the last 16 bytes, taken from the last five words
  assign tag_source = {pipe_data, tag_window};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      info_stage <= '0;
    end else begin
      if (tag_valid && tag_ready) begin
        tag_valid <= 1'b0;
      end
      if (pipe_valid[2] && pipe_last[2]) begin
        if (pipe_mode[2] == MODE_DECRYPT) begin
          tag_valid <= 1'b1;
        end
        if (pipe_mode[2] != MODE_MALFORMED) begin
          info_stage <= info_stage + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[2]) begin
      tag_window <= tag_source[159:32];
      if (pipe_need_ks[2]) begin
        ks_previous <= pipe_ks[1];
      end
      if (pipe_last[2] && pipe_mode[2] == MODE_DECRYPT) begin
        case (pipe_remaining[2][1:0])
          2'd1: tag <= tag_source[135:8];
          2'd2: tag <= tag_source[143:16];
          2'd3: tag <= tag_source[151:24];
          default: tag <= tag_source[159:32];
        endcase
      end
    end
  end

  // output fifo
  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic        clock;
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic [1:0]  mode;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_push && out_write[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      data <= out_data;
      keep <= pipe_out_keep;
      last <= pipe_out_last;
      mode <= pipe_mode[2];
    end

    assign out_fifo_data[e] = data;
    assign out_fifo_keep[e] = keep;
    assign out_fifo_last[e] = last;
    assign out_fifo_mode[e] = mode;
  end

  assign out_count = out_write - out_read;

  // status of a last word, from the head packet's information and tag result
  assign head_mode = out_fifo_mode[out_read[3:0]];
  assign head_last = out_fifo_last[out_read[3:0]];
  assign head_result = head_last && head_mode == MODE_DECRYPT;
  assign head_info = head_last && head_mode != MODE_MALFORMED;

  always_comb begin
    head_user = '0;
    if (head_last) begin
      case (head_mode)
        MODE_MALFORMED: head_user[2:0] = 3'd3;
        MODE_MISS: begin
          head_user[2:0] = 3'd2;
          head_user[15:8] = info_index[info_head];
        end
        default: begin
          head_user[0] = !result_fifo[result_read];
          head_user[3] = info_first[info_head][2];
          head_user[5:4] = info_first[info_head][1:0];
          head_user[6] = info_first[info_head][2] ^ info_phase[info_head];
          head_user[7] = |info_first[info_head][4:3];
          head_user[15:8] = info_index[info_head];
        end
      endcase
    end
  end

  // A packet's last word waits until no write-back is pending, which keeps writeback_ready and
  // cancel_valid, both late from the top, off the fifo's pop and the write-back register enables.
  assign writeback_free = !writeback_valid;
  assign head_ok = out_count != 5'd0 && (!head_result || decrypt_result_count != 3'd0 && writeback_free);
  // two output entries, filled and shown in turn
  // An entry is loaded only while it is empty, so m_axis_tready, which arrives late in the cycle, reaches only
  // the valid flags and the show pointer.
  assign load_output = head_ok && !show_valid[show_fill];
  assign transfer = show_valid[show_pointer] && m_axis_tready;
  assign out_pop = load_output;
  assign result_pop = load_output && head_result;
  assign info_pop = load_output && head_info;
  assign cancel_head = cancel_valid && info_index[info_head] == cancel_index;
  assign writeback_load = result_pop && result_fifo[result_read] && info_hit[info_head] && info_allowed[info_head]
                          && !cancel_head;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read <= '0;
      show_valid <= '0;
      show_fill <= 1'b0;
      show_pointer <= 1'b0;
      show_select <= '0;
      writeback_valid <= 1'b0;
      cancel_done <= 1'b0;
      decrypt_outstanding <= '0;
    end else begin
      if (out_push) begin
        out_write <= out_write + 5'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 5'd1;
      end
      if (load_output) begin
        show_valid[show_fill] <= 1'b1;
        show_fill <= !show_fill;
      end
      if (transfer) begin
        show_valid[show_pointer] <= 1'b0;
        show_pointer <= !show_pointer;
        show_select <= ~show_select;
      end
      // a pending write-back of a cancelled index is withdrawn, so that none is seen after cancel_done
      if (writeback_load) begin
        writeback_valid <= 1'b1;
      end else if (writeback_ready || cancel_valid && writeback_index == cancel_index) begin
        writeback_valid <= 1'b0;
      end
      cancel_done <= cancel_valid;
      decrypt_outstanding <= decrypt_outstanding + 3'(class_pop && reader_mode == MODE_DECRYPT) - 3'(result_pop);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_show
    logic                 clock;
    logic [SHOW_BITS-1:0] word;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_output && show_fill == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      word <= {head_last, head_user, out_fifo_keep[out_read[3:0]], out_fifo_data[out_read[3:0]]};
    end

    assign show_word[e] = word;
  end

  // The output multiplexers take copies of the show pointer, one for every four bits, to keep a buffer tree
  // off the path to the ports.
  for (genvar b = 0; b < SHOW_BITS; b++) begin : g_show_bit
    assign show_out[b] = show_select[b / 4] ? show_word[1][b] : show_word[0][b];
  end

  // tlast is a control output, so it is held low with tvalid
  assign m_axis_tvalid = show_valid[show_pointer];
  assign m_axis_tlast = m_axis_tvalid && show_out[52];
  // Status bit 2 is always 0 and still leaves from a register, since a tied port would have no launching clock
  // to time the crossing from the switched partition or the scan-mode bound on the functional outputs.
  assign m_axis_tuser = show_out[51:36];
  assign m_axis_tkeep = show_out[35:32];
  assign m_axis_tdata = show_out[31:0];

  always_ff @(posedge gated_clk) begin
    if (result_pop) begin
      writeback_index <= info_index[info_head];
      writeback_id <= info_id[info_head];
      writeback_number <= info_number[info_head];
      writeback_phase <= info_first[info_head][2];
    end
  end

  // tag results, in message order
  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      result_fifo[result_write] <= result_pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
      decrypt_result_count <= '0;
    end else begin
      if (result_valid) begin
        result_write <= result_write + 2'd1;
      end
      if (result_pop) begin
        result_read <= result_read + 2'd1;
      end
      decrypt_result_count <= decrypt_result_count + 3'(result_valid) - 3'(result_pop);
    end
  end

  // Poly1305 message: AAD block, realigned ciphertext, padding and the length block
  for (genvar e = 0; e < WORD_DEPTH; e++) begin : g_word
    logic        clock;
    logic [31:0] data;
    logic [1:0]  code;
    logic [4:0]  remaining;
    logic        last;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_push && word_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      data <= clear_word;
      code <= pipe_code[2];
      remaining <= pipe_remaining[2];
      last <= pipe_last[2];
    end

    assign word_fifo_data[e] = data;
    assign word_fifo_code[e] = code;
    assign word_fifo_remaining[e] = remaining;
    assign word_fifo_last[e] = last;
  end

  assign limb_space = limb_count != 3'(LIMB_DEPTH);

  // bytes of the limb that are ciphertext: remaining + 4 [s > 0] - 16 - s, with s = hl mod 4
  always_comb begin
    case (gen_code)
      2'd0: gen_valid_sum = 6'(gen_remaining) - 6'd14;
      2'd1: gen_valid_sum = 6'(gen_remaining) - 6'd15;
      2'd2: gen_valid_sum = 6'(gen_remaining) - 6'd16;
      default: gen_valid_sum = 6'(gen_remaining) - 6'd13;
    endcase
    if (gen_valid_sum[5] || gen_valid_sum == 6'd0) begin
      gen_valid_bytes = 3'd0;
    end else if (gen_valid_sum >= 6'd4) begin
      gen_valid_bytes = 3'd4;
    end else begin
      gen_valid_bytes = gen_valid_sum[2:0];
    end
  end

  assign gen_shift = gen_code + 2'd2;

  // The limb that leaves four or fewer bytes is the last of the text, and a packet whose last word has
  // been taken can hand over to the next one with its last length limb, so Poly1305 gets a limb every cycle.
  assign gen_text_end = gen_valid_sum <= 6'd4;
  assign gen_next = gen_state == GEN_LENGTH && gen_step == 2'd3 && gen_emit && gen_end && word_count != 4'd0;

  // ciphertext length: whole limbs and the bytes of the last one
  always_comb begin
    if (gen_text_words == 14'd0) begin
      gen_text_length = '0;
    end else if (gen_last_bytes[2]) begin
      gen_text_length = {gen_text_words, 2'b00};
    end else begin
      gen_text_length = {gen_text_words - 14'd1, gen_last_bytes[1:0]};
    end
  end

  always_comb begin
    case (gen_shift)
      2'd0: text_limb = gen_last_word;
      2'd1: text_limb = {gen_last_word[7:0], gen_before[31:8]};
      2'd2: text_limb = {gen_last_word[15:0], gen_before[31:16]};
      default: text_limb = {gen_last_word[23:0], gen_before[31:24]};
    endcase
    for (int b = 0; b < 4; b++) begin
      if (3'(b) >= gen_valid_bytes) begin
        text_limb[8 * b +: 8] = 8'd0;
      end
    end
  end

  // AAD limbs: bytes at or beyond hl are zero
  always_comb begin
    aad_limb = gen_last_word;
    if (gen_step == 2'd2) begin
      if (gen_code == 2'd0) begin
        aad_limb[31:16] = '0;
      end else if (gen_code == 2'd1) begin
        aad_limb[31:24] = '0;
      end
    end
    if (gen_step == 2'd3) begin
      if (gen_code == 2'd3) begin
        aad_limb[31:8] = '0;
      end else begin
        aad_limb = '0;
      end
    end
  end

  always_comb begin
    gen_emit = 1'b0;
    gen_limb = '0;
    gen_limb_last = 1'b0;
    word_pop = 1'b0;
    case (gen_state)
      GEN_START: begin
        word_pop = word_count != 4'd0;
      end
      GEN_AAD: begin
        gen_limb = aad_limb;
        if (gen_step == 2'd3) begin
          gen_emit = limb_space;
          word_pop = gen_emit && gen_code == 2'd3 && word_count != 4'd0;
        end else begin
          gen_emit = limb_space && word_count != 4'd0;
          word_pop = gen_emit;
        end
      end
      GEN_TEXT: begin
        gen_limb = text_limb;
        if (!gen_ready) begin
          word_pop = word_count != 4'd0;
        end else if (gen_valid_bytes != 3'd0) begin
          gen_emit = limb_space;
          word_pop = gen_emit && word_count != 4'd0;
        end
      end
      GEN_PAD: begin
        gen_emit = limb_space && gen_limb_phase != 2'd0;
        word_pop = !gen_end && word_count != 4'd0;
      end
      GEN_LENGTH: begin
        gen_emit = limb_space;
        case (gen_step)
          2'd0: gen_limb = 32'd10 + 32'(gen_code);
          2'd2: gen_limb = {16'd0, gen_text_length};
          default: gen_limb = '0;
        endcase
        gen_limb_last = gen_step == 2'd3;
        word_pop = (!gen_end || gen_next) && word_count != 4'd0;
      end
      default: begin
        word_pop = !gen_end && word_count != 4'd0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (word_pop) begin
      gen_before <= gen_last_word;
      gen_last_word <= word_fifo_data[word_read];
      gen_remaining <= word_fifo_remaining[word_read];
      gen_end <= word_fifo_last[word_read];
    end
    if (word_pop && (gen_state == GEN_START || gen_next)) begin
      gen_code <= word_fifo_code[word_read];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      gen_state <= GEN_START;
      gen_step <= '0;
      gen_ready <= 1'b0;
      gen_text_words <= '0;
      gen_last_bytes <= '0;
      gen_limb_phase <= '0;
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      if (word_push) begin
        word_write <= word_write + 3'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 3'd1;
      end
      word_count <= word_count + 4'(word_push) - 4'(word_pop);
      case (gen_state)
        GEN_START: begin
          if (word_pop) begin
            gen_state <= GEN_AAD;
            gen_step <= 2'd0;
            gen_text_words <= '0;
            gen_limb_phase <= '0;
          end
        end
        GEN_AAD: begin
          if (gen_emit) begin
            gen_step <= gen_step + 2'd1;
            if (gen_step == 2'd3) begin
              gen_state <= GEN_TEXT;
              gen_ready <= gen_code != 2'd3 || word_pop;
            end
          end
        end
        GEN_TEXT: begin
          if (!gen_ready) begin
            gen_ready <= word_pop;
          end else if (gen_valid_bytes == 3'd0) begin
            gen_state <= GEN_PAD;
          end else if (gen_emit) begin
            gen_ready <= word_pop;
            gen_text_words <= gen_text_words + 14'd1;
            gen_last_bytes <= gen_valid_bytes;
            gen_limb_phase <= gen_limb_phase + 2'd1;
            if (gen_text_end) begin
              gen_state <= gen_limb_phase == 2'd3 ? GEN_LENGTH : GEN_PAD;
              gen_step <= 2'd0;
            end
          end
        end
        GEN_PAD: begin
          if (gen_limb_phase == 2'd0) begin
            gen_state <= GEN_LENGTH;
            gen_step <= 2'd0;
          end else if (gen_emit) begin
            gen_limb_phase <= gen_limb_phase + 2'd1;
            if (gen_limb_phase == 2'd3) begin
              gen_state <= GEN_LENGTH;
              gen_step <= 2'd0;
            end
          end
        end
        GEN_LENGTH: begin
          if (gen_next) begin
            gen_state <= GEN_AAD;
            gen_step <= 2'd0;
            gen_text_words <= '0;
            gen_limb_phase <= '0;
          end else if (gen_emit) begin
            gen_step <= gen_step + 2'd1;
            if (gen_step == 2'd3) begin
              gen_state <= GEN_DRAIN;
            end
          end
        end
        default: begin
          if (gen_end) begin
            gen_state <= GEN_START;
          end
        end
      endcase
    end
  end

  // limb fifo into Poly1305
  always_ff @(posedge gated_clk) begin
    if (gen_emit) begin
      limb_fifo_data[limb_write] <= gen_limb;
      limb_fifo_last[limb_write] <= gen_limb_last;
    end
  end

  assign msg_valid = limb_count != 3'd0;
  assign msg_data = limb_fifo_data[limb_read];
  assign msg_last = limb_fifo_last[limb_read];
  assign msg_pop = msg_valid && msg_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      limb_write <= '0;
      limb_read <= '0;
      limb_count <= '0;
    end else begin
      if (gen_emit) begin
        limb_write <= limb_write + 2'd1;
      end
      if (msg_pop) begin
        limb_read <= limb_read + 2'd1;
      end
      limb_count <= limb_count + 3'(gen_emit) - 3'(msg_pop);
    end
  end

  // activity
  assign busy = reader_active || class_count != 4'd0 || length_count != 4'd0 || info_count != 3'd0
                || pipe_valid != 3'd0 || out_count != 5'd0 || show_valid != 2'b00 || writeback_valid || tag_valid
                || word_count != 4'd0 || gen_state != GEN_START || limb_count != 3'd0
                || decrypt_result_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !busy;
    end
  end

endmodule
