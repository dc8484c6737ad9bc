// ----------------------------------------------------------------------
// sync_2ff.sv: two-flop synchronizer, one bit
// ----------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage feeds only the second, so that scan keeps it off
  // chain ends and the crossing check finds a clean pair.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
