module qpe_rx_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_enable,
  input  logic         scan_en,
  input  logic [31:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         stop_request,
  output logic         buffer_write_valid,
  output logic [8:0]   buffer_write_address,
  output logic [31:0]  buffer_write_data,
  output logic [9:0]   write_pointer,
  input  logic [9:0]   read_pointer,
  input  logic         queue_ready,
  input  logic         info_ready,
  input  logic         class_ready,
  input  logic         length_ready,
  output logic         lookup_valid,
  output logic [7:0]   lookup_index,
  output logic [63:0]  packet_id,
  output logic [7:0]   packet_first,
  output logic [31:0]  packet_number_bytes,
  output logic [127:0] packet_sample,
  output logic         progress_valid,
  output logic [15:0]  progress_bytes,
  output logic         progress_last,
  output logic         class_push,
  output logic         class_malformed,
  output logic         length_push,
  output logic [15:0]  length_bytes,
  output logic         idle
);

  localparam int DEPTH = 4;
  localparam int BUFFER_LIMIT = 508;

  logic              gated_clk;
  logic              clock_enable;
  logic              capture_valid;
  logic [31:0]       capture_data;
  logic [3:0]        capture_keep;
  logic              capture_last;
  logic              open_packet;
  logic              open_after;
  logic              space;
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  logic [31:0]       fifo_data [DEPTH];
  logic [3:0]        fifo_keep [DEPTH];
  logic              fifo_last [DEPTH];
  logic              head_valid;
  logic [31:0]       head_data;
  logic [3:0]        head_keep;
  logic              head_last;
  logic [2:0]        head_bytes;
  logic [31:0]       head_masked;
  logic [3:0]        word_index;
  logic [13:0]       word_count;
  logic [13:0]       word_count_next;
  logic [15:0]       byte_count_next;
  logic              classified;
  logic              tracked;
  logic [7:0]        index_hash;
  logic [9:0]        used_words;
  logic              buffer_space;
  logic              form_bad;
  logic              at_lookup;
  logic              lookup_blocked;
  logic              take;
  logic              push_malformed;

  // ingress capture on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      open_packet <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid && s_axis_tready;
      if (capture_valid) begin
        open_packet <= !capture_last;
      end
      // while stopping, ready is raised only every other cycle, so that a word with tlast is
      // seen before the next word could be taken
      if (stop_request) begin
        s_axis_tready <= !s_axis_tready && open_after && space;
      end else begin
        s_axis_tready <= space;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_keep <= s_axis_tkeep;
    capture_last <= s_axis_tlast;
  end

  assign open_after = capture_valid ? !capture_last : open_packet;
  assign space = 32'(fifo_count) + 32'(capture_valid) + 32'(s_axis_tready) + 1 <= DEPTH;

  // clock gate
  assign clock_enable = capture_valid || fifo_count != 3'd0 || lookup_valid || progress_valid || class_push
                        || length_push || buffer_write_valid || !rst_n || !gate_enable;

  qpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // skid fifo
  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      fifo_data[fifo_write] <= capture_data;
      fifo_keep[fifo_write] <= capture_keep;
      fifo_last[fifo_write] <= capture_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (capture_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (take) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(capture_valid) - 3'(take);
    end
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[fifo_read];
  assign head_keep = fifo_keep[fifo_read];
  assign head_last = fifo_last[fifo_read];

  // byte count of the word: tkeep counts only with tlast, 0000 reads as one byte
  always_comb begin
    head_bytes = 3'd4;
    if (head_last) begin
      if (head_keep[3]) begin
        head_bytes = 3'd4;
      end else if (head_keep[2]) begin
        head_bytes = 3'd3;
      end else if (head_keep[1]) begin
        head_bytes = 3'd2;
      end else begin
        head_bytes = 3'd1;
      end
    end
  end

  always_comb begin
    head_masked = head_data;
    if (head_bytes < 3'd4) begin
      head_masked[31:24] = 8'd0;
    end
    if (head_bytes < 3'd3) begin
      head_masked[23:16] = 8'd0;
    end
    if (head_bytes < 3'd2) begin
      head_masked[15:8] = 8'd0;
    end
  end

  // word acceptance
  assign used_words = write_pointer - read_pointer;
  assign buffer_space = used_words <= 10'(BUFFER_LIMIT);
  assign form_bad = head_data[7] || !head_data[6];
  assign at_lookup = word_index == 4'd7 && !classified;
  assign lookup_blocked = at_lookup && !(queue_ready && info_ready && !lookup_valid);
  assign take = head_valid && buffer_space && class_ready && length_ready && !lookup_blocked;
  assign push_malformed = !classified && ((word_index == 4'd0 && form_bad) || (head_last && word_index < 4'd7));
  // bytes so far: whole words plus the bytes of the last one
  assign byte_count_next = head_bytes[2] ? {word_count_next, 2'b00} : {word_count, head_bytes[1:0]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_index <= '0;
      word_count <= '0;
      word_count_next <= 14'd1;
      classified <= 1'b0;
      tracked <= 1'b0;
      write_pointer <= '0;
      buffer_write_valid <= 1'b0;
      lookup_valid <= 1'b0;
      progress_valid <= 1'b0;
      progress_last <= 1'b0;
      class_push <= 1'b0;
      class_malformed <= 1'b0;
      length_push <= 1'b0;
    end else begin
      buffer_write_valid <= take;
      lookup_valid <= take && at_lookup;
      progress_valid <= take && (tracked || at_lookup);
      progress_last <= take && head_last;
      class_push <= take && (at_lookup || push_malformed);
      class_malformed <= push_malformed;
      length_push <= take && head_last;
      if (take) begin
        write_pointer <= write_pointer + 10'd1;
        if (head_last) begin
          word_index <= '0;
          word_count <= '0;
          word_count_next <= 14'd1;
          classified <= 1'b0;
          tracked <= 1'b0;
        end else begin
          if (word_index != 4'd15) begin
            word_index <= word_index + 4'd1;
          end
          word_count <= word_count_next;
          word_count_next <= word_count_next + 14'd1;
          if (at_lookup || push_malformed) begin
            classified <= 1'b1;
          end
          if (at_lookup) begin
            tracked <= 1'b1;
          end
        end
      end
    end
  end

  // buffer write, lengths and progress
  always_ff @(posedge gated_clk) begin
    if (take) begin
      buffer_write_address <= write_pointer[8:0];
      buffer_write_data <= head_masked;
      progress_bytes <= byte_count_next;
    end
  end

  // header capture
  always_ff @(posedge gated_clk) begin
    if (take) begin
      case (word_index)
        4'd0: begin
          packet_first <= head_data[7:0];
          packet_id[23:0] <= head_data[31:8];
          index_hash <= head_data[15:8] ^ {head_data[22:16], head_data[23]} ^ {head_data[29:24], head_data[31:30]};
        end
        4'd1: begin
          packet_id[55:24] <= head_data;
          index_hash <= index_hash ^ {head_data[4:0], head_data[7:5]} ^ {head_data[11:8], head_data[15:12]}
                        ^ {head_data[18:16], head_data[23:19]} ^ {head_data[25:24], head_data[31:26]};
        end
        4'd2: begin
          packet_id[63:56] <= head_data[7:0];
          packet_number_bytes[23:0] <= head_data[31:8];
          index_hash <= index_hash ^ {head_data[0], head_data[7:1]};
        end
        4'd3: begin
          packet_number_bytes[31:24] <= head_data[7:0];
          packet_sample[23:0] <= head_data[31:8];
        end
        4'd4: begin
          packet_sample[55:24] <= head_data;
        end
        4'd5: begin
          packet_sample[87:56] <= head_data;
        end
        4'd6: begin
          packet_sample[119:88] <= head_data;
        end
        4'd7: begin
          packet_sample[127:120] <= head_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign lookup_index = index_hash;
  assign length_bytes = progress_bytes;

  // idle: no word held and no packet open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !capture_valid && !open_packet && fifo_count == 3'd0 && !buffer_write_valid && !class_push
              && !length_push && !lookup_valid;
    end
  end

endmodule
