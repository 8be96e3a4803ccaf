`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.1428;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int POWER_UP_LIMIT = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int MAX_ERRORS_SHOWN = 20;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_RST_HOLD = 12'h008;
  localparam logic [11:0] ADDRESS_PWR_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CTX_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0F0;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pm_sw_off_req = 1'b0;
  logic        pm_sw_off_ack;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  naiad_qpe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pm_sw_off_req (pm_sw_off_req),
    .pm_sw_off_ack (pm_sw_off_ack),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  errors = 0;
  int  misses [string];
  bit  armed = 1'b0;
  bit  apb_reading = 1'b0;
  longint core_cycle = 0;
  longint release_cycle = 0;

  // each output is reported at its first miss and counted after that
  function automatic void fail(string name, string message);
    errors++;
    if (!misses.exists(name))
      misses[name] = 0;
    misses[name]++;
    if (misses[name] == 1 && errors <= MAX_ERRORS_SHOWN)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // control outputs of the core clock
  // They are sampled a quarter period before the rising edge, as the top testbench does.
  always @(negedge clk_core) begin
    core_cycle++;
    #(CORE_PERIOD / 4.0);
    if (armed) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready", $sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid", $sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        fail("m_axis_tlast", $sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(pm_sw_off_ack))
        fail("pm_sw_off_ack", $sformatf("pm_sw_off_ack is %b", pm_sw_off_ack));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tuser}))
        fail("egress word", $sformatf("egress word %h keep %b user %h with m_axis_tvalid high", m_axis_tdata, m_axis_tkeep, m_axis_tuser));
      if (m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid", "m_axis_tvalid rose with no packet sent");
    end
  end

  // control outputs of pclk
  always @(negedge pclk) begin
    #(PCLK_PERIOD / 4.0);
    if (armed) begin
      if ($isunknown(apb_pready))
        fail("apb_pready", $sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr", $sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_reading && $isunknown(apb_prdata))
        fail("apb_prdata", $sformatf("apb_prdata is %h during a read of %h", apb_prdata, apb_paddr));
    end
  end

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_reading = 1'b1;
    #(PCLK_PERIOD / 4.0);
    while (apb_pready !== 1'b1 && cycles < 50) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
      cycles++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(PCLK_PERIOD / 10.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_reading = 1'b0;
    if (apb_pready !== 1'b1 && cycles >= 50)
      fail("apb", $sformatf("APB read of %h never completed", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, logic [31:0] mask, bit want_error);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== want_error)
      fail("registers", $sformatf("read of %h: apb_pslverr %b, expected %b", address, error, want_error));
    if ((data & mask) !== (want & mask))
      fail("registers", $sformatf("read of %h gives %h, expected %h under mask %h", address, data, want, mask));
  endtask

  initial begin
    // both resets for their minimum lengths from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        release_cycle = core_cycle;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    armed = 1'b1;

    // partition power-up after the core reset
    while (pm_sw_off_ack !== 1'b0 && core_cycle < release_cycle + POWER_UP_LIMIT)
      @(negedge clk_core);
    if (pm_sw_off_ack !== 1'b0)
      fail("power-up", $sformatf("pm_sw_off_ack still %b %0d cycles after rst_core_n", pm_sw_off_ack, POWER_UP_LIMIT));
    else
      $display("pm_sw_off_ack fell %0d clk_core cycles after rst_core_n", core_cycle - release_cycle);

    repeat (QUIET_CYCLES) @(negedge clk_core);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready", $sformatf("s_axis_tready is %b with the partition running and idle", s_axis_tready));

    // registers read back known after reset
    expect_register(ADDRESS_ID, 32'h5150_0200, 32'hFFFF_FF00, 1'b0);
    expect_register(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDRESS_RST_HOLD, 32'h10, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDRESS_PWR_STATUS, 32'h30, 32'h3F, 1'b0);
    expect_register(ADDRESS_CTX_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    expect_register(ADDRESS_UNMAPPED, 32'h0, 32'hFFFF_FFFF, 1'b1);

    repeat (20) @(negedge clk_core);
    if (errors == 0) begin
      $display("CHECK PASS: every control output known after reset");
    end else begin
      foreach (misses[name])
        $display("missed %0d times: %s", misses[name], name);
      $display("CHECK FAIL: %0d unknown or wrong outputs", errors);
      $error("reset X check failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("CHECK FAIL: time-out");
    $error("reset X check timed out");
    $finish;
  end

endmodule
