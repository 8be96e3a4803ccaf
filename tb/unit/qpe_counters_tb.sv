`timescale 1ns / 1ps

// Unit bench of the packet counters. Each of the four status counters is driven past 65,536 counted packets, so
// that every bit of its lower half and the carry into its upper half change, with packets of the statuses that are
// not counted (4 to 7), unfinished words and stalls in between. After each idle gap the bench takes a snapshot and
// compares all four counts with its own. The top testbench cannot reach these counts: the counters are cleared only
// by rst_core_n, and its runs finish a few hundred packets each.
module qpe_counters_tb;

  localparam int PACKETS_PER_STATUS = 66_000;
  localparam int SNAPSHOT_GAP_MIN = 200;
  localparam int SNAPSHOT_GAP_SPAN = 900;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         gate_enable = 1'b1;
  logic         m_axis_tvalid = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast = 1'b0;
  logic [2:0]   status = '0;
  logic         snapshot = 1'b0;
  logic [127:0] snapshot_counts;

  longint unsigned expected [4] = '{0, 0, 0, 0};
  int              errors = 0;
  int              snapshots = 0;
  int              uncounted = 0;
  longint          cycles = 0;

  always #5 clk = ~clk;

  qpe_counters dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .gate_enable     (gate_enable),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .status          (status),
    .snapshot        (snapshot),
    .snapshot_counts (snapshot_counts)
  );

  always @(posedge clk)
    cycles++;

  // one cycle of egress traffic: a counted packet end of status counted_status, or a word that is not counted
  task automatic drive_cycle(int counted_status);
    int choice;
    @(negedge clk);
    choice = $urandom_range(0, 99);
    m_axis_tvalid = 1'b1;
    m_axis_tready = 1'b1;
    m_axis_tlast = 1'b1;
    status = 3'(counted_status);
    if (choice < 8) begin
      // a word of the counted status that is not a packet end, or a handshake that does not complete
      case ($urandom_range(0, 2))
        0: m_axis_tlast = 1'b0;
        1: m_axis_tready = 1'b0;
        default: m_axis_tvalid = 1'b0;
      endcase
      uncounted++;
    end else if (choice < 16) begin
      // a packet end whose status is not counted
      status = 3'($urandom_range(4, 7));
      uncounted++;
    end else if (choice < 28) begin
      // a packet end of another counted status
      status = 3'((counted_status + $urandom_range(1, 3)) % 4);
      expected[status]++;
    end else begin
      expected[counted_status]++;
    end
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      m_axis_tvalid = 1'($urandom);
      m_axis_tready = 1'b0;
      m_axis_tlast = 1'($urandom);
      status = 3'($urandom);
    end
  endtask

  // the counts lag the handshake by two cycles; the snapshot loads them at the next edge
  task automatic check_snapshot(string where);
    logic [31:0] seen;
    idle(4);
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    snapshots++;
    for (int i = 0; i < 4; i++) begin
      seen = snapshot_counts[32 * i +: 32];
      if (seen !== 32'(expected[i])) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: %s: count of status %0d is %0d (%h), expected %0d (%h)", where, i, seen, seen,
                   expected[i], 32'(expected[i]));
      end
    end
  endtask

  initial begin
    int gap;
    int next_snapshot;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check_snapshot("after reset");

    // gate_enable low keeps the clock running, which must not count anything by itself
    @(negedge clk);
    gate_enable = 1'b0;
    idle(40);
    gate_enable = 1'b1;
    check_snapshot("after the gate was held open");

    for (int counted = 0; counted < 4; counted++) begin
      next_snapshot = SNAPSHOT_GAP_MIN + $urandom_range(0, SNAPSHOT_GAP_SPAN);
      while (expected[counted] < PACKETS_PER_STATUS) begin
        drive_cycle(counted);
        next_snapshot--;
        if (next_snapshot == 0) begin
          if ($urandom_range(0, 3) == 0)
            idle($urandom_range(1, 6));
          check_snapshot($sformatf("status %0d phase", counted));
          next_snapshot = SNAPSHOT_GAP_MIN + $urandom_range(0, SNAPSHOT_GAP_SPAN);
        end
      end
      check_snapshot($sformatf("end of status %0d phase", counted));
    end

    // a snapshot that arrives with a packet end in flight holds the counts of two cycles before
    for (int trial = 0; trial < 64; trial++) begin
      longint unsigned held [4];
      logic [31:0] seen;
      idle(4);
      held = expected;
      drive_cycle($urandom_range(0, 3));
      @(negedge clk);
      m_axis_tvalid = 1'b0;
      snapshot = 1'b1;
      @(negedge clk);
      snapshot = 1'b0;
      snapshots++;
      for (int i = 0; i < 4; i++) begin
        seen = snapshot_counts[32 * i +: 32];
        if (seen !== 32'(held[i])) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: in-flight snapshot: count of status %0d is %0d, expected %0d", i, seen, held[i]);
        end
      end
    end
    check_snapshot("end");

    for (int i = 0; i < 4; i++)
      if (expected[i] < 65_536) begin
        errors++;
        $display("ERROR: status %0d counted only %0d packets, short of the upper half", i, expected[i]);
      end

    $display("qpe_counters_tb: %0d cycles, counted %0d %0d %0d %0d, %0d words not counted, %0d snapshots",
             cycles, expected[0], expected[1], expected[2], expected[3], uncounted, snapshots);
    if (errors == 0)
      $display("qpe_counters_tb: PASS");
    else
      $display("qpe_counters_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
