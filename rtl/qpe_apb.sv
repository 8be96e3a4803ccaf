module qpe_apb
  import qpe_pkg::*;
(
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_registers_n,
  output logic         gate_enable,
  output logic [7:0]   reset_hold,
  output logic         command_valid,
  output logic [2:0]   command_code,
  output logic [3:0]   command_word,
  output logic [7:0]   command_index,
  output logic [127:0] command_data,
  input  logic         command_done,
  input  logic [127:0] read_data,
  output logic         snapshot,
  input  logic [127:0] snapshot_counts,
  input  logic         status_off_req,
  input  logic         status_off_ack,
  input  logic         status_iso_en,
  input  logic         status_sw_rst_n,
  input  logic         status_clock_enable,
  input  logic         status_running
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RST_HOLD = 12'h008;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_STAGE0 = 12'h010;
  localparam logic [11:0] ADDR_STAGE3 = 12'h01C;
  localparam logic [11:0] ADDR_CTX_CMD = 12'h020;
  localparam logic [11:0] ADDR_CTX_STATUS = 12'h024;
  localparam logic [11:0] ADDR_COUNT0 = 12'h030;
  localparam logic [11:0] ADDR_COUNT3 = 12'h03C;

  localparam logic [2:0] COMMAND_NONE = 3'd0;
  localparam logic [2:0] COMMAND_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_READ = 3'd2;
  localparam logic [2:0] COMMAND_CLEAR_VALID = 3'd3;
  localparam logic [2:0] COMMAND_SET_VALID = 3'd4;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd5;

  localparam logic [7:0] RESET_HOLD_DEFAULT = 8'h10;
  localparam logic [7:0] RESET_HOLD_MIN = 8'h08;
  localparam logic [31:0] ID_VALUE = {16'h5150, 8'h02, 4'h0, 4'(NUM_ENGINES)};

  // apb registers
  logic         ctrl_q;
  logic [7:0]   reset_hold_q;
  logic [127:0] stage_q;
  logic [2:0]   code_q;
  logic [3:0]   word_q;
  logic [7:0]   index_q;
  logic [31:0]  count_q [4];
  logic         pending_q;
  logic         request_q;
  logic         acknowledge_sync;
  logic         core_idle_sync;
  logic [5:0]   status_sync;
  logic         busy;

  // address decode
  logic        is_id;
  logic        is_ctrl;
  logic        is_reset_hold;
  logic        is_power_status;
  logic        is_stage;
  logic        is_command;
  logic        is_command_status;
  logic        is_count;
  logic        mapped;
  logic        read_only;
  logic        held_while_busy;
  logic [1:0]  select;
  logic [2:0]  write_code;
  logic [3:0]  write_word;
  logic        command_ok;
  logic        write_error;
  logic        write_accept;
  logic [31:0] read_value;
  logic [7:0]  hold_value;

  assign is_id = apb_paddr == ADDR_ID;
  assign is_ctrl = apb_paddr == ADDR_CTRL;
  assign is_reset_hold = apb_paddr == ADDR_RST_HOLD;
  assign is_power_status = apb_paddr == ADDR_PWR_STATUS;
  assign is_stage = (apb_paddr >= ADDR_STAGE0) && (apb_paddr <= ADDR_STAGE3) && (apb_paddr[1:0] == 2'b00);
  assign is_command = apb_paddr == ADDR_CTX_CMD;
  assign is_command_status = apb_paddr == ADDR_CTX_STATUS;
  assign is_count = (apb_paddr >= ADDR_COUNT0) && (apb_paddr <= ADDR_COUNT3) && (apb_paddr[1:0] == 2'b00);
  assign select = apb_paddr[3:2];

  assign mapped = is_id | is_ctrl | is_reset_hold | is_power_status | is_stage | is_command | is_command_status | is_count;
  assign read_only = is_id | is_power_status | is_command_status | is_count;
  assign held_while_busy = is_ctrl | is_reset_hold | is_stage | is_command;

  // command and word pairs that the context store carries out
  assign write_code = apb_pwdata[14:12];
  assign write_word = apb_pwdata[11:8];

  always_comb begin
    case (write_code)
      COMMAND_WRITE: command_ok = write_word <= 4'd7;
      COMMAND_READ: command_ok = (write_word >= 4'd6) && (write_word <= 4'd8);
      COMMAND_CLEAR_VALID: command_ok = write_word == 4'd8;
      COMMAND_SET_VALID: command_ok = write_word == 4'd8;
      COMMAND_SNAPSHOT: command_ok = 1'b1;
      default: command_ok = 1'b0;
    endcase
  end

  assign write_error = !mapped || read_only || (held_while_busy && busy) || (is_command && (!command_ok || apb_pstrb != 4'hF));
  assign write_accept = apb_psel && apb_penable && apb_pready && apb_pwrite && !write_error;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[0] = ctrl_q;
    end
    if (is_reset_hold) begin
      read_value[7:0] = reset_hold_q;
    end
    if (is_power_status) begin
      read_value[5:0] = status_sync;
    end
    if (is_stage) begin
      read_value = stage_q[32*select +: 32];
    end
    if (is_command_status) begin
      read_value[0] = busy;
    end
    if (is_count) begin
      read_value = count_q[select];
    end
  end

  assign apb_pready = rst_apb_n;
  assign apb_prdata = (apb_psel && !apb_pwrite) ? read_value : '0;
  assign apb_pslverr = apb_psel && apb_penable && (apb_pwrite ? write_error : !mapped);

  assign hold_value = (apb_pwdata[7:0] < RESET_HOLD_MIN) ? RESET_HOLD_MIN : apb_pwdata[7:0];
  assign busy = pending_q | request_q | acknowledge_sync;

  // register writes and the apb side of the handshake
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      ctrl_q <= 1'b1;
      reset_hold_q <= RESET_HOLD_DEFAULT;
      stage_q <= '0;
      code_q <= COMMAND_NONE;
      word_q <= '0;
      index_q <= '0;
      for (int i = 0; i < 4; i++) begin
        count_q[i] <= '0;
      end
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      if (write_accept && is_ctrl) begin
        if (apb_pstrb[0]) begin
          ctrl_q <= apb_pwdata[0];
        end
        code_q <= COMMAND_NONE;
        pending_q <= 1'b1;
      end
      if (write_accept && is_reset_hold) begin
        if (apb_pstrb[0]) begin
          reset_hold_q <= hold_value;
        end
        code_q <= COMMAND_NONE;
        pending_q <= 1'b1;
      end
      // the word is decoded before the byte lanes so that every part-select has a constant base. A variable
      // base was read in synthesis as a negative shift, which the simulator then evaluated at offset zero.
      if (write_accept && is_stage) begin
        for (int w = 0; w < 4; w++) begin
          for (int b = 0; b < 4; b++) begin
            if (select == 2'(w) && apb_pstrb[b]) begin
              stage_q[32*w + 8*b +: 8] <= apb_pwdata[8*b +: 8];
            end
          end
        end
      end
      if (write_accept && is_command) begin
        code_q <= write_code;
        word_q <= write_word;
        index_q <= apb_pwdata[7:0];
        pending_q <= 1'b1;
      end

      // the request waits until the core side is idle as well as unacknowledged, because after a
      // reset of this side alone the core side can still be carrying out the previous command.
      if (pending_q && !request_q && !acknowledge_sync && core_idle_sync) begin
        request_q <= 1'b1;
        pending_q <= 1'b0;
      end
      if (request_q && acknowledge_sync) begin
        request_q <= 1'b0;
        if (code_q == COMMAND_READ) begin
          stage_q <= read_data;
        end
        if (code_q == COMMAND_SNAPSHOT) begin
          for (int i = 0; i < 4; i++) begin
            count_q[i] <= snapshot_counts[32*i +: 32];
          end
        end
      end
    end
  end

  // status and handshake synchronizers into pclk
  logic core_acknowledge_q;
  logic core_idle_q;

  qpe_sync u_acknowledge_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .data_in  (core_acknowledge_q),
    .data_out (acknowledge_sync)
  );

  qpe_sync u_core_idle_sync (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .data_in  (core_idle_q),
    .data_out (core_idle_sync)
  );

  logic [5:0] status_raw;
  logic [5:0] status_raw_sync;

  assign status_raw = {status_running, status_clock_enable, status_sw_rst_n, status_iso_en, status_off_ack, status_off_req};

  for (genvar i = 0; i < 6; i++) begin : g_status_sync
    qpe_sync u_sync (
      .clk      (clk_apb),
      .rst_n    (rst_apb_n),
      .data_in  (status_raw[i]),
      .data_out (status_raw_sync[i])
    );
  end

  // bit 3 reads as partition reset asserted
  assign status_sync = {status_raw_sync[5:4], ~status_raw_sync[3], status_raw_sync[2:0]};

  // core side of the handshake
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SNAPSHOT,
    CORE_WAIT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;

  qpe_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      core_acknowledge_q <= 1'b0;
      core_idle_q <= 1'b1;
      command_valid <= 1'b0;
      snapshot <= 1'b0;
      command_code <= COMMAND_NONE;
      command_word <= '0;
      command_index <= '0;
    end else begin
      command_valid <= 1'b0;
      snapshot <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_idle_q <= 1'b0;
            command_code <= code_q;
            command_word <= word_q;
            command_index <= index_q;
            if (code_q == COMMAND_SNAPSHOT) begin
              snapshot <= 1'b1;
              core_state <= CORE_SNAPSHOT;
            end else if ((code_q >= COMMAND_WRITE) && (code_q <= COMMAND_SET_VALID)) begin
              command_valid <= 1'b1;
              core_state <= CORE_WAIT;
            end else begin
              core_acknowledge_q <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end
        CORE_SNAPSHOT: begin
          core_acknowledge_q <= 1'b1;
          core_state <= CORE_ACKNOWLEDGE;
        end
        CORE_WAIT: begin
          if (command_done) begin
            core_acknowledge_q <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_acknowledge_q <= 1'b0;
            core_idle_q <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // CTRL and RST_HOLD in clk_core
  // The copies are reset by presetn and not by rst_core_n, so that the start after rst_core_n and every later
  // power-up use the programmed values.
  always_ff @(posedge clk_core) begin
    if (!rst_registers_n) begin
      gate_enable <= 1'b1;
      reset_hold <= RESET_HOLD_DEFAULT;
    end else if ((core_state == CORE_IDLE) && request_sync) begin
      gate_enable <= ctrl_q;
      reset_hold <= reset_hold_q;
    end
  end

  // staging data is held by the apb side and captured without a reset
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      command_data <= stage_q;
    end
  end

endmodule
