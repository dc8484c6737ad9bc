// ----------------------------------------------------------------------
// sign_miter.sv: sign of a square and of a doubling
// ----------------------------------------------------------------------

module sign_miter (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic        doubling,
  input  logic        signed_doubling,
  output logic        hold
);

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  // x * x, or x * 2 with x cleared of its sign unless signed_doubling
  assign a = doubling ? {x[31] & signed_doubling, x[30:0]} : x;
  assign b = doubling ? 32'h4000_0000 : x;

  fp_mul u_mul (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .result (result)
  );

  assign hold = !result[31];

endmodule
