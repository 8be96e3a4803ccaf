module naiad_qpe (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        pm_sw_off_req,
  output logic        pm_sw_off_ack,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clock roots and resets
  logic core_clk;
  logic apb_clk;
  logic ingress_rst_n;
  logic core_rst_n;
  logic egress_rst_n;
  logic apb_rst_n;
  logic register_rst_n;

  qpe_clock_mux u_core_clock_mux (
    .clk       (clk_core),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  qpe_clock_mux u_pclk_mux (
    .clk       (pclk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // Only the ingress and egress clamps take rst_core_n at once, so that s_axis_tready and m_axis_tvalid fall
  // as soon as it is asserted. Every other register of the top, and the partition through the sequencer, takes
  // it through a plain two-stage synchronizer, so that the reset reaches the context SRAMs' inputs and clock-gate
  // enables only at a clk_core edge. Both kinds release after two edges.
  qpe_reset_sync u_ingress_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (ingress_rst_n)
  );

  qpe_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (rst_core_n),
    .data_out (core_rst_n)
  );

  // The egress clamps take the core reset from a synchronizer of their own in the east strip, so that no
  // reset path crosses the die to the egress ports. It may release one cycle apart from the others, which
  // only shortens or lengthens the clamp by a cycle while iso_en still holds it.
  qpe_reset_sync u_egress_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (egress_rst_n)
  );

  qpe_reset_sync u_preset_sync (
    .clk         (apb_clk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // The clk_core copies of CTRL and RST_HOLD are reset with the APB registers and kept over rst_core_n.
  qpe_sync u_preset_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (presetn),
    .data_out (register_rst_n)
  );

  // power sequencer and partition clock
  logic       iso_en;
  logic       egress_iso_en;
  logic       sw_rst_n;
  logic       sw_clock_enable;
  logic       sw_clk;
  logic       stop_request;
  logic       partition_running;
  logic       partition_off;
  logic       partition_idle;
  logic [7:0] reset_hold;

  qpe_pwr_seq u_pwr_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .pm_sw_off_req     (pm_sw_off_req),
    .pm_sw_off_ack     (pm_sw_off_ack),
    .reset_hold        (reset_hold),
    .partition_idle    (partition_idle),
    .iso_en            (iso_en),
    .egress_iso_en     (egress_iso_en),
    .sw_rst_n          (sw_rst_n),
    .sw_clock_enable   (sw_clock_enable),
    .stop_request      (stop_request),
    .partition_running (partition_running),
    .partition_off     (partition_off)
  );

  // the domain gate is not forced on in reset, because the partition may be unpowered then.
  qpe_clock_gate u_sw_clock_gate (
    .clk         (core_clk),
    .enable      (sw_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sw_clk)
  );

  // partition
  logic          gate_enable;
  logic          sw_s_axis_tready;
  logic [31:0]   sw_m_axis_tdata;
  logic [3:0]    sw_m_axis_tkeep;
  logic          sw_m_axis_tlast;
  logic [15:0]   sw_m_axis_tuser;
  logic          sw_m_axis_tvalid;
  logic          sw_lookup_valid;
  logic [7:0]    sw_lookup_index;
  logic          sw_writeback_valid;
  logic [7:0]    sw_writeback_index;
  logic [63:0]   sw_writeback_id;
  logic [61:0]   sw_writeback_number;
  logic          sw_writeback_phase;
  logic          sw_cancel_done;
  logic          sw_idle;
  logic [11:0]   sw_scan_out;
  logic          response_valid;
  logic [1087:0] response_context;
  logic          writeback_ready;
  logic          cancel_valid;
  logic [7:0]    cancel_index;

  naiad_sw u_sw (
    .clk              (sw_clk),
    .rst_n            (sw_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:0]),
    .scan_out         (sw_scan_out),
    .gate_enable      (gate_enable),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (sw_s_axis_tready),
    .m_axis_tdata     (sw_m_axis_tdata),
    .m_axis_tkeep     (sw_m_axis_tkeep),
    .m_axis_tlast     (sw_m_axis_tlast),
    .m_axis_tuser     (sw_m_axis_tuser),
    .m_axis_tvalid    (sw_m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .lookup_valid     (sw_lookup_valid),
    .lookup_index     (sw_lookup_index),
    .response_valid   (response_valid),
    .response_context (response_context),
    .writeback_valid  (sw_writeback_valid),
    .writeback_ready  (writeback_ready),
    .writeback_index  (sw_writeback_index),
    .writeback_id     (sw_writeback_id),
    .writeback_number (sw_writeback_number),
    .writeback_phase  (sw_writeback_phase),
    .cancel_valid     (cancel_valid),
    .cancel_index     (cancel_index),
    .cancel_done      (sw_cancel_done),
    .stop_request     (stop_request),
    .idle             (sw_idle)
  );

  // clamps on every partition output
  // test_mode overrides the clamps, because iso_en is itself a scan flop that shifts in test mode. The core
  // reset also enables them, so that they close in the edge at which the reset reaches the top's registers and
  // not at the sequencer's next edge. The ingress ready and egress clamps take rst_core_n from their reset
  // synchronizers, so that they close at once. The egress clamps take the sequencer's egress copy of iso_en,
  // which is placed beside them in the east strip.
  logic        ingress_clamp_enable;
  logic        clamp_enable;
  logic        egress_clamp_enable;
  logic        lookup_valid;
  logic [7:0]  lookup_index;
  logic        writeback_valid;
  logic [7:0]  writeback_index;
  logic [63:0] writeback_id;
  logic [61:0] writeback_number;
  logic        writeback_phase;
  logic        cancel_done;

  assign ingress_clamp_enable = (iso_en | ~ingress_rst_n) & ~test_mode;
  assign clamp_enable = (iso_en | ~core_rst_n) & ~test_mode;
  assign egress_clamp_enable = (egress_iso_en | ~egress_rst_n) & ~test_mode;

  qpe_iso_cell #(.WIDTH(1))  u_iso_s_axis_tready    (.clamp_enable(ingress_clamp_enable), .data_in(sw_s_axis_tready),    .data_out(s_axis_tready));
  qpe_iso_cell #(.WIDTH(32)) u_iso_m_axis_tdata     (.clamp_enable(egress_clamp_enable), .data_in(sw_m_axis_tdata),     .data_out(m_axis_tdata));
  qpe_iso_cell #(.WIDTH(4))  u_iso_m_axis_tkeep     (.clamp_enable(egress_clamp_enable), .data_in(sw_m_axis_tkeep),     .data_out(m_axis_tkeep));
  qpe_iso_cell #(.WIDTH(1))  u_iso_m_axis_tlast     (.clamp_enable(egress_clamp_enable), .data_in(sw_m_axis_tlast),     .data_out(m_axis_tlast));
  qpe_iso_cell #(.WIDTH(16)) u_iso_m_axis_tuser     (.clamp_enable(egress_clamp_enable), .data_in(sw_m_axis_tuser),     .data_out(m_axis_tuser));
  qpe_iso_cell #(.WIDTH(1))  u_iso_m_axis_tvalid    (.clamp_enable(egress_clamp_enable), .data_in(sw_m_axis_tvalid),    .data_out(m_axis_tvalid));
  qpe_iso_cell #(.WIDTH(1))  u_iso_lookup_valid     (.clamp_enable(clamp_enable),        .data_in(sw_lookup_valid),     .data_out(lookup_valid));
  qpe_iso_cell #(.WIDTH(8))  u_iso_lookup_index     (.clamp_enable(clamp_enable),        .data_in(sw_lookup_index),     .data_out(lookup_index));
  qpe_iso_cell #(.WIDTH(1))  u_iso_writeback_valid  (.clamp_enable(clamp_enable),        .data_in(sw_writeback_valid),  .data_out(writeback_valid));
  qpe_iso_cell #(.WIDTH(8))  u_iso_writeback_index  (.clamp_enable(clamp_enable),        .data_in(sw_writeback_index),  .data_out(writeback_index));
  qpe_iso_cell #(.WIDTH(64)) u_iso_writeback_id     (.clamp_enable(clamp_enable),        .data_in(sw_writeback_id),     .data_out(writeback_id));
  qpe_iso_cell #(.WIDTH(62)) u_iso_writeback_number (.clamp_enable(clamp_enable),        .data_in(sw_writeback_number), .data_out(writeback_number));
  qpe_iso_cell #(.WIDTH(1))  u_iso_writeback_phase  (.clamp_enable(clamp_enable),        .data_in(sw_writeback_phase),  .data_out(writeback_phase));
  qpe_iso_cell #(.WIDTH(1))  u_iso_cancel_done      (.clamp_enable(clamp_enable),        .data_in(sw_cancel_done),      .data_out(cancel_done));
  qpe_iso_cell #(.WIDTH(1))  u_iso_idle             (.clamp_enable(clamp_enable),        .data_in(sw_idle),             .data_out(partition_idle));
  qpe_iso_cell #(.WIDTH(12)) u_iso_scan_out         (.clamp_enable(clamp_enable),        .data_in(sw_scan_out),         .data_out(scan_out[11:0]));

  // chains 12 to 15 are stitched after placement
  assign scan_out[15:12] = 4'd0;

  // context store
  logic         command_valid;
  logic [2:0]   command_code;
  logic [3:0]   command_word;
  logic [7:0]   command_index;
  logic [127:0] command_data;
  logic         command_done;
  logic [127:0] read_data;

  qpe_ctx_store u_ctx_store (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .gate_enable       (gate_enable),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .response_valid    (response_valid),
    .response_context  (response_context),
    .writeback_valid   (writeback_valid),
    .writeback_ready   (writeback_ready),
    .writeback_index   (writeback_index),
    .writeback_id      (writeback_id),
    .writeback_number  (writeback_number),
    .writeback_phase   (writeback_phase),
    .cancel_valid      (cancel_valid),
    .cancel_index      (cancel_index),
    .cancel_done       (cancel_done),
    .partition_running (partition_running),
    .partition_off     (partition_off),
    .command_valid     (command_valid),
    .command_code      (command_code),
    .command_word      (command_word),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .read_data         (read_data)
  );

  // packet counters
  logic         snapshot;
  logic [127:0] snapshot_counts;

  qpe_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gate_enable     (gate_enable),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .status          (m_axis_tuser[2:0]),
    .snapshot        (snapshot),
    .snapshot_counts (snapshot_counts)
  );

  // apb registers and the crossing to clk_core
  qpe_apb u_apb (
    .clk_apb             (apb_clk),
    .rst_apb_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk_core            (core_clk),
    .rst_core_n          (core_rst_n),
    .rst_registers_n     (register_rst_n),
    .gate_enable         (gate_enable),
    .reset_hold          (reset_hold),
    .command_valid       (command_valid),
    .command_code        (command_code),
    .command_word        (command_word),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_done        (command_done),
    .read_data           (read_data),
    .snapshot            (snapshot),
    .snapshot_counts     (snapshot_counts),
    .status_off_req      (pm_sw_off_req),
    .status_off_ack      (pm_sw_off_ack),
    .status_iso_en       (iso_en),
    .status_sw_rst_n     (sw_rst_n),
    .status_clock_enable (sw_clock_enable),
    .status_running      (partition_running)
  );

endmodule
