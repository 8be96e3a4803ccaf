module qpe_pkt_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         front_hit,
  input  logic         middle_busy,
  output logic         graduate,
  output logic         graduate_phase,
  input  logic         back_busy,
  output logic         release_back,
  input  logic [15:0]  back_received,
  input  logic         back_complete,
  input  logic [61:0]  middle_largest,
  input  logic [95:0]  middle_iv0,
  input  logic [95:0]  middle_iv1,
  input  logic [7:0]   middle_first,
  input  logic [31:0]  middle_number_bytes,
  input  logic [1:0]   middle_slot,
  output logic         mask_request,
  input  logic         mask_grant,
  input  logic         mask_valid,
  input  logic [39:0]  mask_bytes,
  output logic         stream_request,
  output logic [31:0]  stream_counter,
  output logic [95:0]  stream_nonce,
  input  logic         stream_grant,
  output logic         header_valid,
  output logic [1:0]   header_slot,
  output logic [7:0]   header_first,
  output logic [31:0]  header_number_bytes,
  output logic [61:0]  header_number,
  output logic         busy
);

  logic         start_clk;
  logic         expected_clk;
  logic         window_clk;
  logic         number_clk;
  logic         nonce_clk;
  logic         header_done;
  logic [1:0]   number_length;

  logic [7:0]   unmasked_first;
  logic [1:0]   length_code;
  logic [31:0]  unmasked_bytes;
  logic [31:0]  truncated;

  logic [4:0]   stage_valid;
  logic [7:0]   stage_first;
  logic [31:0]  stage_bytes;
  logic [1:0]   stage_length;
  logic [31:0]  stage_truncated;
  logic [31:0]  stage_low_mask;
  logic [31:0]  start_low_mask;
  logic [61:0]  increment_sum;
  logic         increment_carry;
  logic [62:0]  expected;
  logic [62:0]  high_mask;
  logic [62:0]  expected_base;
  logic [31:0]  expected_low;
  logic [62:0]  up_sum;
  logic         unused_up_carry;
  logic [61:0]  down_sum;
  logic         unused_down_carry;
  logic [31:0]  below_sum;
  logic         below_carry;
  logic [31:0]  above_sum;
  logic         above_carry;
  logic [31:0]  half_window;
  logic [31:0]  below_half;
  logic [61:0]  base_candidate;
  logic [62:0]  base_up;
  logic [61:0]  base_down;
  logic         base_nonzero;
  logic [31:0]  below_difference;
  logic         below_or_equal;
  logic [31:0]  above_difference;
  logic         above_or_equal;
  logic         take_up;
  logic         take_down;
  logic [61:0]  number;

  logic         job_ready;
  logic [10:0]  job_counter;
  logic         job_first;
  logic [16:0]  job_threshold;
  logic [16:0]  job_received;
  logic         job_more;
  logic         job_finished;

  // mask request
  // The request is raised only when the front packet can enter the middle stage at once, and the scheduler
  // serves it ahead of the back stage's jobs. A request raised against a full middle stage would hold the job
  // select on a job that cannot be granted, and the back stage could then never issue its last job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_request <= 1'b0;
    end else if (mask_request) begin
      mask_request <= !mask_grant;
    end else begin
      mask_request <= front_hit && (!middle_busy || graduate);
    end
  end

  // stage clock gates, open in the load cycle and in reset
  qpe_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (mask_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  qpe_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (stage_valid[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  qpe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage_valid[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  qpe_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (stage_valid[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  qpe_clock_gate u_nonce_gate (
    .clk         (clk),
    .enable      (graduate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nonce_clk)
  );

  // header removal, straight from the mask of the middle packet
  assign unmasked_first = middle_first ^ {3'b000, mask_bytes[4:0]};
  assign length_code = unmasked_first[1:0];

  always_comb begin
    unmasked_bytes = middle_number_bytes;
    unmasked_bytes[7:0] = middle_number_bytes[7:0] ^ mask_bytes[15:8];
    if (length_code >= 2'd1) begin
      unmasked_bytes[15:8] = middle_number_bytes[15:8] ^ mask_bytes[23:16];
    end
    if (length_code >= 2'd2) begin
      unmasked_bytes[23:16] = middle_number_bytes[23:16] ^ mask_bytes[31:24];
    end
    if (length_code == 2'd3) begin
      unmasked_bytes[31:24] = middle_number_bytes[31:24] ^ mask_bytes[39:32];
    end
  end

  // the packet number is sent most significant byte first
  always_comb begin
    case (length_code)
      2'd0: truncated = {24'd0, unmasked_bytes[7:0]};
      2'd1: truncated = {16'd0, unmasked_bytes[7:0], unmasked_bytes[15:8]};
      2'd2: truncated = {8'd0, unmasked_bytes[7:0], unmasked_bytes[15:8], unmasked_bytes[23:16]};
      default: truncated = {unmasked_bytes[7:0], unmasked_bytes[15:8], unmasked_bytes[23:16], unmasked_bytes[31:24]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], mask_valid};
    end
  end

  // packet-number recovery, RFC 9000 appendix A.3
  // The candidate shares the expected number's bits above the window, so the window tests need only the
  // low 32 bits, and candidate + window and candidate - window only the high part stepped by one window.
  always_comb begin
    case (length_code)
      2'd0: start_low_mask = 32'h0000_00ff;
      2'd1: start_low_mask = 32'h0000_ffff;
      2'd2: start_low_mask = 32'h00ff_ffff;
      default: start_low_mask = 32'hffff_ffff;
    endcase
  end

  always_ff @(posedge start_clk) begin
    stage_first <= unmasked_first;
    stage_bytes <= unmasked_bytes;
    stage_length <= length_code;
    stage_truncated <= truncated;
    stage_low_mask <= start_low_mask;
  end

  // expected number
  qpe_prefix_adder #(.WIDTH(62)) u_expected (
    .a         (middle_largest),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (increment_sum),
    .carry_out (increment_carry)
  );

  always_ff @(posedge expected_clk) begin
    expected <= {increment_carry, increment_sum};
  end

  // window steps and low-part differences
  assign high_mask = ~{31'd0, stage_low_mask};
  assign expected_base = expected & high_mask;
  assign expected_low = expected[31:0] & stage_low_mask;

  qpe_prefix_adder #(.WIDTH(63)) u_up (
    .a         (expected | ~high_mask),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (up_sum),
    .carry_out (unused_up_carry)
  );

  qpe_prefix_adder #(.WIDTH(62)) u_down (
    .a         (expected_base[61:0]),
    .b         (high_mask[61:0]),
    .carry_in  (1'b0),
    .sum       (down_sum),
    .carry_out (unused_down_carry)
  );

  qpe_prefix_adder #(.WIDTH(32)) u_below (
    .a         (expected_low),
    .b         (~stage_truncated),
    .carry_in  (1'b1),
    .sum       (below_sum),
    .carry_out (below_carry)
  );

  qpe_prefix_adder #(.WIDTH(32)) u_above (
    .a         (stage_truncated),
    .b         (~expected_low),
    .carry_in  (1'b1),
    .sum       (above_sum),
    .carry_out (above_carry)
  );

  always_ff @(posedge window_clk) begin
    base_candidate <= expected_base[61:0] | {30'd0, stage_truncated};
    base_up <= (up_sum & high_mask) | {31'd0, stage_truncated};
    base_down <= down_sum | {30'd0, stage_truncated};
    base_nonzero <= expected_base != '0;
    below_difference <= below_sum;
    below_or_equal <= below_carry;
    above_difference <= above_sum;
    above_or_equal <= above_carry;
  end

  // window tests
  // take_up and take_down load on every edge, since their inputs hold from stage 2 until the next packet.
  assign below_half = {1'b0, stage_low_mask[31:1]};
  assign half_window = below_half ^ stage_low_mask;

  always_ff @(posedge clk) begin
    take_up <= below_or_equal && (below_difference & half_window) != '0 && !base_up[62];
    take_down <= above_or_equal && (above_difference & half_window) != '0
                 && (above_difference & below_half) != '0 && base_nonzero;
  end

  always_ff @(posedge number_clk) begin
    if (take_up) begin
      number <= base_up[61:0];
    end else if (take_down) begin
      number <= base_down;
    end else begin
      number <= base_candidate;
    end
  end

  // header fields for the packet information, held until the next mask
  assign header_valid = stage_valid[4];
  assign header_slot = middle_slot;
  assign header_first = stage_first;
  assign header_number_bytes = stage_bytes;
  assign header_number = number;

  // hand-over to the back stage once the previous packet has issued its last job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_done <= 1'b0;
    end else if (graduate) begin
      header_done <= 1'b0;
    end else if (stage_valid[4]) begin
      header_done <= 1'b1;
    end
  end

  assign graduate = (stage_valid[4] || header_done) && (!back_busy || release_back);
  assign graduate_phase = stage_first[2];

  // nonce: the packet number sits big-endian in the last eight bytes of the IV
  always_ff @(posedge nonce_clk) begin
    stream_nonce <= (stage_first[2] ? middle_iv1 : middle_iv0)
                    ^ {number[7:0], number[15:8], number[23:16], number[31:24],
                       number[39:32], number[47:40], number[55:48], 2'b00, number[61:56], 32'd0};
    number_length <= stage_length;
  end

  // keystream jobs: counter 0 for the Poly1305 key, then one block per 64 bytes of
  // ciphertext as soon as enough of the packet has arrived to show that it is needed
  assign job_ready = back_busy && !release_back;
  assign job_received = {1'b0, back_received};
  assign job_more = job_first || job_received > job_threshold;
  assign job_finished = !job_first && back_complete && job_received <= job_threshold;

  assign stream_request = job_ready && job_more;
  assign stream_counter = {21'd0, job_counter};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_counter <= '0;
      job_first <= 1'b1;
      job_threshold <= '0;
      release_back <= 1'b0;
    end else begin
      release_back <= 1'b0;
      if (job_ready && job_finished) begin
        release_back <= 1'b1;
        job_counter <= '0;
        job_first <= 1'b1;
      end else if (stream_request && stream_grant) begin
        job_counter <= job_counter + 11'd1;
        job_first <= 1'b0;
        if (job_first) begin
          job_threshold <= 17'd26 + 17'(number_length);
        end else begin
          job_threshold <= job_threshold + 17'd64;
        end
      end
    end
  end

  assign busy = mask_request || stage_valid != '0 || header_done || release_back;

endmodule
