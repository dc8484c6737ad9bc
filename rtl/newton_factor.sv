// ----------------------------------------------------------------------
// newton_factor.sv: Newton factor 1.5 - t for the rsqrt step
// ----------------------------------------------------------------------

module newton_factor
  import expander_pkg::*;
(
  // The correction t = h y0s is +0 or lies in [0.25, 1), where this
  // factor equals fp_add(1.5, -t). Other inputs give no defined result.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] correction,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] factor
);

  // 2^23 less the fraction of t
  logic [23:0] complement;

  assign complement = 24'h80_0000 - {1'b0, correction[22:0]};

  // t in [0.25, 0.5): 1.5 - t lies in (1, 1.25] and drops the two low
  // bits of the complement, rounded to nearest even
  logic [21:0] quarter;
  logic        round_up;
  logic [22:0] quarter_fraction;

  assign quarter          = complement[23:2];
  assign round_up         = complement[1] && (complement[0] || quarter[0]);
  assign quarter_fraction = {1'b0, quarter} + {22'd0, round_up};

  // t in [0.5, 1): 1.5 - t in (0.5, 1] is exact
  always_comb begin
    if (correction[30:23] == 8'd0) begin
      factor = FP_ONE_HALF;
    end else if (correction[23]) begin
      factor = {1'b0, 8'd127, quarter_fraction};
    end else begin
      factor = {1'b0, 7'b0111_111, complement[23], complement[22:0]};
    end
  end

endmodule
