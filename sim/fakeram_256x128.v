// Shared by both context SRAM models. The top testbench arms it and calls core_edge() at every clk_core rise.
// The simulation has no delays, so a pin that changes in a time step without a clk_core rise was driven from
// a path that does not start at a clk_core edge.
package fakeram_monitor;
  bit      armed = 1'b0;
  realtime core_rise = -1.0;
  bit      change_open = 1'b0;
  realtime change_time = 0.0;
  string   change_place = "";
  int      changes = 0;
  int      violations = 0;
  string   last_violation = "";
  bit      counting = 1'b0;
  int      clock_edges = 0;

  function automatic void pins_changed(string place);
    if (!armed)
      return;
    changes++;
    if ($realtime != core_rise && !change_open) begin
      change_open = 1'b1;
      change_time = $realtime;
      change_place = place;
    end
  endfunction

  // a change recorded before the edge's own call is legal only if it came in the same time step
  function automatic void core_edge();
    if (change_open && change_time != $realtime) begin
      violations++;
      last_violation = $sformatf("%s at %0.3f ns, last clk_core rise at %0.3f ns", change_place, change_time,
                                 core_rise);
    end
    change_open = 1'b0;
    core_rise = $realtime;
  endfunction
endpackage

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // a write replaces the whole word and the read port returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // pin monitor
  string place;

  initial place = $sformatf("%m");

  always @(ce_in or we_in or addr_in or wd_in)
    fakeram_monitor::pins_changed(place);

  always @(posedge clk)
    if (fakeram_monitor::counting)
      fakeram_monitor::clock_edges++;

endmodule
