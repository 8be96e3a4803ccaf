module qpe_ctx_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gate_enable,
  input  logic          scan_en,
  input  logic          lookup_valid,
  input  logic [63:0]   packet_id,
  input  logic [7:0]    packet_first,
  input  logic [31:0]   packet_number_bytes,
  input  logic [127:0]  packet_sample,
  input  logic [1:0]    info_slot,
  output logic          queue_ready,
  input  logic          response_valid,
  input  logic [1087:0] response_context,
  input  logic          progress_valid,
  input  logic [15:0]   progress_bytes,
  input  logic          progress_last,
  output logic          fill_valid,
  output logic [1:0]    fill_slot,
  output logic [63:0]   fill_id,
  output logic          fill_hit,
  output logic          fill_phase,
  output logic          front_hit,
  input  logic          advance,
  output logic          middle_busy,
  input  logic          graduate,
  input  logic          graduate_phase,
  output logic          back_busy,
  input  logic          release_back,
  output logic [15:0]   back_received,
  output logic          back_complete,
  output logic [61:0]   middle_largest,
  output logic [95:0]   middle_iv0,
  output logic [95:0]   middle_iv1,
  output logic [7:0]    middle_first,
  output logic [31:0]   middle_number_bytes,
  output logic [1:0]    middle_slot,
  output logic [255:0]  mask_key,
  output logic [127:0]  mask_sample,
  output logic [255:0]  back_key,
  output logic          busy
);

  logic           gated_clk;
  logic           clock_enable;
  logic           capture_clk;
  logic           context_clk;
  logic           middle_clk;
  logic           back_clk;
  logic           front_busy;
  logic           front_loaded;
  logic           front_checked;
  logic           front_miss;
  logic           check_valid;
  logic           check_hit;
  logic [1086:0]  front_context;
  logic           front_phase;
  logic [63:0]    front_id;
  logic [7:0]     front_first;
  logic [31:0]    front_number_bytes;
  logic [127:0]   front_sample;
  logic [1:0]     front_slot;
  logic [15:0]    front_received;
  logic           front_complete;
  logic [255:0]   middle_key0;
  logic [255:0]   middle_key1;
  logic [15:0]    middle_received;
  logic           middle_complete;

  // clock gates
  // The stage registers have no load enable. Each loads on every edge of its own gate, which opens only in
  // its load cycle and in reset.
  assign clock_enable = lookup_valid || front_busy || middle_busy || back_busy || fill_valid || !rst_n || !gate_enable;

  qpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  qpe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (lookup_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  qpe_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (front_busy && !front_loaded || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  qpe_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  qpe_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (graduate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // front stage, from lookup to the mask job or a failed check
  assign queue_ready = !front_busy;

  always_ff @(posedge capture_clk) begin
    front_id <= packet_id;
    front_first <= packet_first;
    front_number_bytes <= packet_number_bytes;
    front_sample <= packet_sample;
    front_slot <= info_slot;
  end

  // The context is taken on every edge from the lookup until response_valid marks it loaded, so the late
  // response_valid reaches two flags and not the gate of 1,088 flops.
  always_ff @(posedge context_clk) begin
    front_context <= {response_context[1087], response_context[1085:0]};
    front_phase <= response_context[1086];
  end

  assign check_valid = front_loaded && !front_checked;
  assign check_hit = front_context[1086] && front_context[1023:960] == front_id;
  assign front_miss = front_checked && !front_hit;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
      front_loaded <= 1'b0;
      front_checked <= 1'b0;
      front_hit <= 1'b0;
      middle_busy <= 1'b0;
      back_busy <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= check_valid;
      if (advance || front_miss) begin
        front_busy <= 1'b0;
        front_loaded <= 1'b0;
        front_checked <= 1'b0;
        front_hit <= 1'b0;
      end
      if (check_valid) begin
        front_checked <= 1'b1;
        front_hit <= check_hit;
      end
      if (response_valid) begin
        front_loaded <= 1'b1;
      end
      if (lookup_valid) begin
        front_busy <= 1'b1;
      end
      if (advance) begin
        middle_busy <= 1'b1;
      end else if (graduate) begin
        middle_busy <= 1'b0;
      end
      if (graduate) begin
        back_busy <= 1'b1;
      end else if (release_back) begin
        back_busy <= 1'b0;
      end
    end
  end

  // hit result for the packet information
  assign fill_slot = front_slot;
  assign fill_id = front_id;
  assign fill_hit = front_hit;
  assign fill_phase = front_phase;

  // middle stage, from the mask job to the nonce
  always_ff @(posedge middle_clk) begin
    middle_key0 <= front_context[255:0];
    middle_key1 <= front_context[511:256];
    middle_iv0 <= front_context[863:768];
    middle_iv1 <= front_context[959:864];
    middle_largest <= front_context[1024 +: 62];
    middle_first <= front_first;
    middle_number_bytes <= front_number_bytes;
    middle_slot <= front_slot;
  end

  // back stage, the key of the phase until the last job
  always_ff @(posedge back_clk) begin
    back_key <= graduate_phase ? middle_key1 : middle_key0;
  end

  // mask job fields
  assign mask_key = front_context[767:512];
  assign mask_sample = front_sample;

  // bytes received
  // Only the newest looked-up packet can still be arriving, and every older one is complete, so progress
  // belongs to whichever stage holds an incomplete packet. The front takes every count, since the next lookup
  // overwrites whatever an empty front stage took.
  always_ff @(posedge gated_clk) begin
    if (progress_valid) begin
      front_received <= progress_bytes;
      front_complete <= progress_last;
    end
    if (advance) begin
      middle_received <= progress_valid ? progress_bytes : front_received;
      middle_complete <= progress_valid ? progress_last : front_complete;
    end else if (progress_valid && !middle_complete) begin
      middle_received <= progress_bytes;
      middle_complete <= progress_last;
    end
    if (graduate) begin
      back_received <= progress_valid && !middle_complete ? progress_bytes : middle_received;
      back_complete <= progress_valid && !middle_complete ? progress_last : middle_complete;
    end else if (progress_valid && !back_complete) begin
      back_received <= progress_bytes;
      back_complete <= progress_last;
    end
  end

  assign busy = front_busy || middle_busy || back_busy;

endmodule
