// ----------------------------------------------------------------------
// fakeram7_128x64.sv: simulation model of the 128x64 SRAM macro
// ----------------------------------------------------------------------

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  // A write replaces the whole word. The read port returns the word as it
  // was before the write of the same edge (read-before-write), and holds
  // its value in cycles without chip enable.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
