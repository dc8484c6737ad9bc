// ----------------------------------------------------------------------
// compare_miter.sv: join unit's greater against its copy
// ----------------------------------------------------------------------

module compare_miter (
  input  logic        negative_allowed,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        hold
);

  logic original;
  logic copy;

  compare_original u_original (
    .a (a),
    .b (b),
    .y (original)
  );

  compare_copy u_copy (
    .a (a),
    .b (b),
    .y (copy)
  );

  assign hold = (original == copy) || (a[31] && !negative_allowed);

endmodule
