// ----------------------------------------------------------------------
// divider_miter.sv: serial divider against its copy, with invariant
// ----------------------------------------------------------------------

module divider_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        hold
);

  logic [31:0] result_original;
  logic [31:0] result_copy;
  logic [3:0]  phase_original;
  logic [3:0]  phase_copy;
  logic [23:0] remainder_original;
  logic [23:0] remainder_copy;
  logic        carry_original;
  logic        carry_copy;
  logic [25:0] digits_original;
  logic [25:0] digits_copy;
  logic [62:0] operands_original;
  logic [62:0] operands_copy;

  divider_original u_original (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .a         (a),
    .b         (b),
    .result    (result_original),
    .phase     (phase_original),
    .remainder (remainder_original),
    .carry_bit (carry_original),
    .digits    (digits_original),
    .operands  (operands_original)
  );

  divider_copy u_copy (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .a         (a),
    .b         (b),
    .result    (result_copy),
    .phase     (phase_copy),
    .remainder (remainder_copy),
    .carry_bit (carry_copy),
    .digits    (digits_copy),
    .operands  (operands_copy)
  );

  // In phase p of 1 to 14 the low 2 (p - 1) digit bits were formed since
  // the start, so the copies must agree on them
  logic        busy;
  logic [25:0] formed;

  assign busy   = (phase_original >= 4'd1) && (phase_original <= 4'd14);
  assign formed = busy ? ~(26'h3FF_FFFF << (2 * (phase_original - 4'd1))) : 26'd0;

  assign hold = (result_original == result_copy)
             && (phase_original == phase_copy)
             && (operands_original == operands_copy)
             && (!busy || ((remainder_original == remainder_copy) && (carry_original == carry_copy)))
             && ((digits_original & formed) == (digits_copy & formed));

endmodule
