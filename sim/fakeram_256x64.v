module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  // a write replaces the whole word and the read port returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // pin monitor, in the package of fakeram_256x128
  string place;

  initial place = $sformatf("%m");

  always @(ce_in or we_in or addr_in or wd_in)
    fakeram_monitor::pins_changed(place);

  always @(posedge clk)
    if (fakeram_monitor::counting)
      fakeram_monitor::clock_edges++;

endmodule
