module naiad_sw
  import qpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,
  input  logic          gate_enable,
  input  logic [31:0]   s_axis_tdata,
  input  logic [3:0]    s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  output logic [31:0]   m_axis_tdata,
  output logic [3:0]    m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [15:0]   m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          lookup_valid,
  output logic [7:0]    lookup_index,
  input  logic          response_valid,
  input  logic [1087:0] response_context,
  output logic          writeback_valid,
  input  logic          writeback_ready,
  output logic [7:0]    writeback_index,
  output logic [63:0]   writeback_id,
  output logic [61:0]   writeback_number,
  output logic          writeback_phase,
  input  logic          cancel_valid,
  input  logic [7:0]    cancel_index,
  output logic          cancel_done,
  input  logic          stop_request,
  output logic          idle
);

  logic                     stop_q;
  logic                     gate_enable_q;
  logic                     cancel_q;
  logic [7:0]               cancel_index_q;

  logic                     buffer_write_valid;
  logic [8:0]               buffer_write_address;
  logic [31:0]              buffer_write_data;
  logic                     buffer_read_valid;
  logic [8:0]               buffer_read_address;
  logic [31:0]              buffer_read_data;
  logic [9:0]               write_pointer;
  logic [9:0]               read_pointer;

  logic                     queue_ready;
  logic                     info_ready;
  logic [1:0]               info_slot;
  logic                     class_ready;
  logic                     length_ready;
  logic [63:0]              packet_id;
  logic [7:0]               packet_first;
  logic [31:0]              packet_number_bytes;
  logic [127:0]             packet_sample;
  logic                     progress_valid;
  logic [15:0]              progress_bytes;
  logic                     progress_last;
  logic                     class_push;
  logic                     class_malformed;
  logic                     length_push;
  logic [15:0]              length_bytes;
  logic                     parse_idle;

  logic                     fill_valid;
  logic [1:0]               fill_slot;
  logic [63:0]              fill_id;
  logic                     fill_hit;
  logic                     fill_phase;
  logic                     front_hit;
  logic                     advance;
  logic                     middle_busy;
  logic                     graduate;
  logic                     graduate_phase;
  logic                     back_busy;
  logic                     release_back;
  logic [15:0]              back_received;
  logic                     back_complete;
  logic [61:0]              middle_largest;
  logic [95:0]              middle_iv0;
  logic [95:0]              middle_iv1;
  logic [7:0]               middle_first;
  logic [31:0]              middle_number_bytes;
  logic [1:0]               middle_slot;
  logic [255:0]             mask_key;
  logic [127:0]             mask_sample;
  logic [255:0]             back_key;
  logic                     queue_busy;

  logic                     mask_request;
  logic                     mask_valid;
  logic                     mask_entry;
  logic [39:0]              mask_bytes;
  logic                     stream_request;
  logic [31:0]              stream_counter;
  logic [95:0]              stream_nonce;
  logic                     stream_grant;
  logic                     header_valid;
  logic [1:0]               header_slot;
  logic [7:0]               header_first;
  logic [31:0]              header_number_bytes;
  logic [61:0]              header_number;
  logic                     control_busy;

  logic                     slot_ready;
  logic [2:0]               slot_index;
  logic                     slot_reserve;
  logic                     slot_poly;
  logic [NUM_ENGINES-1:0]   job_valid;
  logic [NUM_ENGINES-1:0]   job_ready;
  logic [255:0]             job_key;
  logic [31:0]              job_counter;
  logic [95:0]              job_nonce;
  logic [JOB_TAG_WIDTH-1:0] job_tag;
  logic [NUM_ENGINES-1:0]   out_valid;
  logic [NUM_ENGINES-1:0]   out_ready;
  logic [511:0]             out_block [NUM_ENGINES];
  logic [JOB_TAG_WIDTH-1:0] out_tag [NUM_ENGINES];

  logic                     poly_key_valid;
  logic                     poly_key_ready;
  logic [255:0]             poly_key;
  logic                     ks_head_ready;
  logic [2:0]               ks_head_index;
  logic                     ks_release;
  logic [2:0]               ks_read_slot;
  logic [3:0]               ks_read_word;
  logic [31:0]              ks_read_data;
  logic                     ks_empty;

  logic                     msg_valid;
  logic                     msg_ready;
  logic [31:0]              msg_data;
  logic                     msg_last;
  logic                     tag_valid;
  logic                     tag_ready;
  logic [127:0]             tag;
  logic                     result_valid;
  logic                     result_pass;
  logic                     tx_idle;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      gate_enable_q <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      stop_q <= stop_request;
      gate_enable_q <= gate_enable;
      cancel_q <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    cancel_index_q <= cancel_index;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  qpe_rx_parse u_parse (
    .clk                  (clk),
    .rst_n                (rst_n),
    .gate_enable          (gate_enable_q),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .stop_request         (stop_q),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer        (write_pointer),
    .read_pointer         (read_pointer),
    .queue_ready          (queue_ready),
    .info_ready           (info_ready),
    .class_ready          (class_ready),
    .length_ready         (length_ready),
    .lookup_valid         (lookup_valid),
    .lookup_index         (lookup_index),
    .packet_id            (packet_id),
    .packet_first         (packet_first),
    .packet_number_bytes  (packet_number_bytes),
    .packet_sample        (packet_sample),
    .progress_valid       (progress_valid),
    .progress_bytes       (progress_bytes),
    .progress_last        (progress_last),
    .class_push           (class_push),
    .class_malformed      (class_malformed),
    .length_push          (length_push),
    .length_bytes         (length_bytes),
    .idle                 (parse_idle)
  );

  qpe_pkt_buffer u_buffer (
    .clk           (clk),
    .write_valid   (buffer_write_valid),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_valid    (buffer_read_valid),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  qpe_ctx_queue u_ctx_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_enable         (gate_enable_q),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .packet_id           (packet_id),
    .packet_first        (packet_first),
    .packet_number_bytes (packet_number_bytes),
    .packet_sample       (packet_sample),
    .info_slot           (info_slot),
    .queue_ready         (queue_ready),
    .response_valid      (response_valid),
    .response_context    (response_context),
    .progress_valid      (progress_valid),
    .progress_bytes      (progress_bytes),
    .progress_last       (progress_last),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_id             (fill_id),
    .fill_hit            (fill_hit),
    .fill_phase          (fill_phase),
    .front_hit           (front_hit),
    .advance             (advance),
    .middle_busy         (middle_busy),
    .graduate            (graduate),
    .graduate_phase      (graduate_phase),
    .back_busy           (back_busy),
    .release_back        (release_back),
    .back_received       (back_received),
    .back_complete       (back_complete),
    .middle_largest      (middle_largest),
    .middle_iv0          (middle_iv0),
    .middle_iv1          (middle_iv1),
    .middle_first        (middle_first),
    .middle_number_bytes (middle_number_bytes),
    .middle_slot         (middle_slot),
    .mask_key            (mask_key),
    .mask_sample         (mask_sample),
    .back_key            (back_key),
    .busy                (queue_busy)
  );

  qpe_pkt_ctrl u_pkt_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .front_hit           (front_hit),
    .middle_busy         (middle_busy),
    .graduate            (graduate),
    .graduate_phase      (graduate_phase),
    .back_busy           (back_busy),
    .release_back        (release_back),
    .back_received       (back_received),
    .back_complete       (back_complete),
    .middle_largest      (middle_largest),
    .middle_iv0          (middle_iv0),
    .middle_iv1          (middle_iv1),
    .middle_first        (middle_first),
    .middle_number_bytes (middle_number_bytes),
    .middle_slot         (middle_slot),
    .mask_request        (mask_request),
    .mask_grant          (advance),
    .mask_valid          (mask_valid),
    .mask_bytes          (mask_bytes),
    .stream_request      (stream_request),
    .stream_counter      (stream_counter),
    .stream_nonce        (stream_nonce),
    .stream_grant        (stream_grant),
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_first        (header_first),
    .header_number_bytes (header_number_bytes),
    .header_number       (header_number),
    .busy                (control_busy)
  );

  qpe_sched u_sched (
    .mask_request   (mask_request),
    .mask_grant     (advance),
    .mask_key       (mask_key),
    .mask_sample    (mask_sample),
    .stream_request (stream_request),
    .stream_key     (back_key),
    .stream_counter (stream_counter),
    .stream_nonce   (stream_nonce),
    .stream_grant   (stream_grant),
    .slot_ready     (slot_ready),
    .slot_index     (slot_index),
    .slot_reserve   (slot_reserve),
    .slot_poly      (slot_poly),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_key        (job_key),
    .job_counter    (job_counter),
    .job_nonce      (job_nonce),
    .job_tag        (job_tag)
  );

  for (genvar n = 0; n < NUM_ENGINES; n++) begin : u_engine
    qpe_chacha #(
      .TAG_W (JOB_TAG_WIDTH)
    ) u_chacha (
      .clk         (clk),
      .rst_n       (rst_n),
      .gate_enable (gate_enable_q),
      .scan_en     (scan_en),
      .job_valid   (job_valid[n]),
      .job_ready   (job_ready[n]),
      .job_key     (job_key),
      .job_counter (job_counter),
      .job_nonce   (job_nonce),
      .job_tag     (job_tag),
      .out_valid   (out_valid[n]),
      .out_ready   (out_ready[n]),
      .out_block   (out_block[n]),
      .out_tag     (out_tag[n])
    );
  end

  qpe_ks_store u_ks_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_enable  (gate_enable_q),
    .scan_en      (scan_en),
    .slot_ready   (slot_ready),
    .slot_index   (slot_index),
    .slot_reserve (slot_reserve),
    .slot_poly    (slot_poly),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_block    (out_block),
    .out_tag      (out_tag),
    .mask_valid   (mask_valid),
    .mask_entry   (mask_entry),
    .mask_bytes   (mask_bytes),
    .key_valid    (poly_key_valid),
    .key_ready    (poly_key_ready),
    .key          (poly_key),
    .head_ready   (ks_head_ready),
    .head_index   (ks_head_index),
    .release_head (ks_release),
    .read_slot    (ks_read_slot),
    .read_word    (ks_read_word),
    .read_data    (ks_read_data),
    .empty        (ks_empty)
  );

  qpe_poly1305 u_poly (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_enable  (gate_enable_q),
    .scan_en      (scan_en),
    .key_valid    (poly_key_valid),
    .key_ready    (poly_key_ready),
    .key          (poly_key),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag          (tag),
    .result_valid (result_valid),
    .result_pass  (result_pass)
  );

  qpe_tx u_tx (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_enable         (gate_enable_q),
    .scan_en             (scan_en),
    .class_push          (class_push),
    .class_malformed     (class_malformed),
    .class_ready         (class_ready),
    .length_push         (length_push),
    .length_bytes        (length_bytes),
    .length_ready        (length_ready),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .buffer_read_valid   (buffer_read_valid),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .info_ready          (info_ready),
    .info_slot           (info_slot),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_id             (fill_id),
    .fill_hit            (fill_hit),
    .fill_phase          (fill_phase),
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_first        (header_first),
    .header_number       (header_number),
    .cancel_valid        (cancel_q),
    .cancel_index        (cancel_index_q),
    .cancel_done         (cancel_done),
    .ks_head_ready       (ks_head_ready),
    .ks_head_index       (ks_head_index),
    .ks_release          (ks_release),
    .ks_read_slot        (ks_read_slot),
    .ks_read_word        (ks_read_word),
    .ks_read_data        (ks_read_data),
    .msg_valid           (msg_valid),
    .msg_ready           (msg_ready),
    .msg_data            (msg_data),
    .msg_last            (msg_last),
    .tag_valid           (tag_valid),
    .tag_ready           (tag_ready),
    .tag                 (tag),
    .result_valid        (result_valid),
    .result_pass         (result_pass),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .writeback_valid     (writeback_valid),
    .writeback_ready     (writeback_ready),
    .writeback_index     (writeback_index),
    .writeback_id        (writeback_id),
    .writeback_number    (writeback_number),
    .writeback_phase     (writeback_phase),
    .idle                (tx_idle)
  );

  // idle: every unit empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= parse_idle && tx_idle && ks_empty && !queue_busy && !control_busy
              && !lookup_valid;
    end
  end

endmodule
