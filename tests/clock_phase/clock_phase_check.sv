// Clock phase check, bound to every clock gate cell beside the top testbench (make check-clock-phase, on RTL).
//
// Every gate in the design is fed from clk_core, through the domain gate of VDD_SW in the partition, so every
// rising edge of a gated clock must come in a time step in which clk_core has just risen and is 1. A gate whose
// clock pin is fed from an inverted clock rises while clk_core is 0, half a cycle off, and loads the same values
// in a zero-delay simulation; only this check or timing analysis sees it. The runs that use it never set
// test_mode, which would give the gates scan_clk. The testbench itself is not changed: this file is compiled
// beside it, and the bind places a monitor in each clock gate cell.

package naiad_qpe_clock_phase_pkg;
  int    gates = 0;
  int    edges = 0;
  int    misses = 0;
  int    gates_clocked = 0;
  string missed = "";
  bit    reported = 1'b0;
endpackage

module naiad_qpe_clock_phase (
  input wire gated_clock
);
  import naiad_qpe_clock_phase_pkg::*;

  int gate_misses = 0;
  int gate_edges = 0;

  initial gates++;

  always @(posedge gated_clock) begin
    if (gate_edges == 0)
      gates_clocked++;
    gate_edges++;
    edges++;
    if (naiad_qpe_tb.test_mode !== 1'b0) begin
      misses++;
      if (misses <= 10)
        $display("clock phase: ERROR: test_mode is not 0 at a gated clock edge at %m, time %0t", $realtime);
    end else if (naiad_qpe_tb.clk_core !== 1'b1) begin
      misses++;
      if (gate_misses == 0)
        missed = {missed, " ", $sformatf("%m")};
      gate_misses++;
      if (misses <= 10)
        $display("clock phase: ERROR: gated clock rose while clk_core was %b at %m, time %0t",
                 naiad_qpe_tb.clk_core, $realtime);
    end
  end

  final begin
    if (!reported) begin
      reported = 1'b1;
      if (gates == 0)
        $display("clock phase: FAIL: no clock gate cell found in the design");
      else if (edges == 0)
        $display("clock phase: FAIL: no gated clock edge in %0d gates", gates);
      else if (misses != 0)
        $display("clock phase: FAIL: %0d of %0d gated clock edges out of phase with clk_core, at%s", misses,
                 edges, missed);
      else
        $display("clock phase: PASS: %0d gated clock edges in %0d of %0d gates, each with clk_core", edges,
                 gates_clocked, gates);
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R naiad_qpe_clock_phase u_clock_phase (.gated_clock(GCLK));
