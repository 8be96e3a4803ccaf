// The top testbench names the gates to watch by a part of their instance path and arms the check. A watched
// gate's enable may only change in a time step in which its own clock rises.
package icg_monitor;
  bit    armed = 1'b0;
  string scope = "";
  int    gates = 0;
  int    changes = 0;
  int    violations = 0;
  string last_violation = "";

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction
endpackage

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

  // enable monitor
  string   place;
  bit      decided = 1'b0;
  bit      watched = 1'b0;
  realtime clock_rise = -1.0;
  bit      change_open = 1'b0;
  realtime change_time = 0.0;

  initial place = $sformatf("%m");

  // the scope is read once the check is armed
  function automatic void decide();
    if (icg_monitor::armed && !decided) begin
      decided = 1'b1;
      watched = icg_monitor::scope != "" && icg_monitor::holds(place, icg_monitor::scope);
      if (watched)
        icg_monitor::gates++;
    end
  endfunction

  always @(ENA) begin
    decide();
    if (icg_monitor::armed && watched) begin
      icg_monitor::changes++;
      if ($realtime != clock_rise && !change_open) begin
        change_open = 1'b1;
        change_time = $realtime;
      end
    end
  end

  always @(posedge CLK) begin
    decide();
    if (change_open && change_time != $realtime) begin
      icg_monitor::violations++;
      icg_monitor::last_violation = $sformatf("%s enable at %0.3f ns, last clock rise at %0.3f ns", place,
                                              change_time, clock_rise);
    end
    change_open = 1'b0;
    clock_rise = $realtime;
  end

endmodule
