// ----------------------------------------------------------------------
// side_buffer.sv: side ring macro wrapper, 256 x 128
// ----------------------------------------------------------------------

module side_buffer (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Read data is valid in the cycle after a read and is registered by
  // the packer behind its macro select.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
