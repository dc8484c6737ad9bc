// ----------------------------------------------------------------------
// point_buffer.sv: point ring macro with registered read data
// ----------------------------------------------------------------------

module point_buffer (
  input  logic        clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_rd;

  // Port select, read first
  assign macro_ce   = read_en | write_en;
  assign macro_we   = write_en & ~read_en;
  assign macro_addr = read_en ? read_addr : write_addr;

  fakeram7_128x64 u_ram (
    .rd_out  (macro_rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= macro_rd;
  end

endmodule
