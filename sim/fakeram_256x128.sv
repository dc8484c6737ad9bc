// ----------------------------------------------------------------------
// fakeram_256x128.sv: simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // The kit's model ORs a write into the old word. This one replaces the
  // word and reads before the write of the same edge, as the point macro
  // model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
