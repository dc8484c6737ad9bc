// ----------------------------------------------------------------------
// fakeram_256x128.sv: bench model of the side ring macro
// ----------------------------------------------------------------------

// Writes replace the word, unlike the kit model, which ORs them. Output
// data is scrambled in cycles without a read, so that a packer relying
// on held read data fails.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {4{32'hDEAD_BEEF}} ^ {96'd0, $urandom};
    end
  end

endmodule
