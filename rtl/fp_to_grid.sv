// ----------------------------------------------------------------------
// fp_to_grid.sv: integer plus binary32 offset, rounded and saturated
// ----------------------------------------------------------------------

module fp_to_grid
  import expander_pkg::*;
(
  input  logic               clk,
  input  logic signed [31:0] point,
  input  logic [31:0]        offset,
  output logic [31:0]        result,
  output logic               clamped
);

  // ====================================================================
  // Stage 1: offset to a rounded integer magnitude
  // ====================================================================

  logic [7:0] offset_exponent;
  logic       offset_nan;
  logic       offset_large;
  logic       offset_small;
  logic       negative;

  // Large: infinite, or a magnitude of 2^32 or more, which saturates for
  // every point. Small: zero or below one half, which leaves the point.
  assign offset_exponent = offset[30:23];
  assign offset_nan      = (offset_exponent == 8'hFF) && (offset[22:0] != 23'd0);
  assign offset_large    = (offset_exponent >= 8'd159) && !offset_nan;
  assign offset_small    = (offset_exponent < 8'd126);
  assign negative        = offset[31] && !offset_small;

  // Offset times 2^24 as a fixed-point value: 32 integer places, the half
  // place and 23 places below it.
  logic [5:0]  shift;
  logic [55:0] fixed;
  logic [31:0] whole;
  logic        half;
  logic        below_half;
  logic        increment;

  assign shift      = 6'(offset_exponent - 8'd126);
  assign fixed      = {32'd0, 1'b1, offset[22:0]} << shift;
  assign whole      = fixed[55:24];
  assign half       = fixed[23];
  assign below_half = (fixed[22:0] != 23'd0);

  // Ties go to the even integer of the exact sum, whose parity is the
  // parity of point plus the whole part.
  assign increment  = half && (below_half || (point[0] ^ whole[0]));

  // The sum is point + addend + carry_in, with the addend and its sign
  // extension from stage 1. A NaN offset adds zero, and an offset of
  // 2^32 or more adds 2^32 (positive) or -2^32 (negative), which no
  // point can bring back into range. The saturation then covers every
  // clamped case but NaN.
  logic        sum_negative;
  logic [31:0] addend;
  logic        carry_in;

  assign sum_negative = negative && !offset_nan;

  always_comb begin
    if (offset_nan || offset_small) begin
      addend   = 32'd0;
      carry_in = 1'b0;
    end else if (offset_large) begin
      addend   = {32{!offset[31]}};
      carry_in = !offset[31];
    end else begin
      addend   = whole ^ {32{offset[31]}};
      carry_in = increment ^ offset[31];
    end
  end

  logic [31:0] s1_point;
  logic [31:0] s1_addend;
  logic        s1_carry_in;
  logic        s1_sign;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    s1_point    <= point;
    s1_addend   <= addend;
    s1_carry_in <= carry_in;
    s1_sign     <= sum_negative;
    s1_nan      <= offset_nan;
  end

  // ====================================================================
  // Stage 2: add, saturate
  // ====================================================================

  // With the point's sign bit inverted, the sum is an unsigned 33-bit
  // total less 2^31 (positive addend) or 2^31 + 2^32 (negative addend).
  // The total's carry out then marks an overflow, and its absence an
  // underflow.
  logic [31:0] biased_point;

  assign biased_point = {!s1_point[31], s1_point[30:0]};

  // Kogge-Stone carries, the carry in folded into bit 0. Level k holds
  // the generate and propagate of bits i down to i - 2^k + 1.
  logic [31:0] generate_level [6];
  logic [31:0] propagate_level [6];

  assign propagate_level[0] = biased_point ^ s1_addend;
  assign generate_level[0]  = (biased_point & s1_addend) | {31'd0, propagate_level[0][0] & s1_carry_in};

  for (genvar level = 1; level < 6; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign generate_level[level]  = generate_level[level-1]
                                  | (propagate_level[level-1] & {generate_level[level-1][31-SPAN:0], SPAN'(0)});
    assign propagate_level[level] = propagate_level[level-1] & {propagate_level[level-1][31-SPAN:0], {SPAN{1'b1}}};
  end

  logic [31:0] total;

  assign total = propagate_level[0] ^ {generate_level[5][30:0], s1_carry_in};

  // The carry out is formed four times, one copy for each group of result
  // registers, so that no select drives more than ten flops. Each copy
  // joins a different upper group to a full carry, which keeps them apart
  // through synthesis; the groups are mapped in ABC runs of their own.
  logic [3:0] carry_out;
  logic [3:0] out_of_range;

  assign carry_out[0]  = generate_level[4][31] | (propagate_level[4][31] & generate_level[5][15]);
  assign carry_out[1]  = generate_level[3][31] | (propagate_level[3][31] & generate_level[5][23]);
  assign carry_out[2]  = generate_level[2][31] | (propagate_level[2][31] & generate_level[5][27]);
  assign carry_out[3]  = generate_level[1][31] | (propagate_level[1][31] & generate_level[5][29]);
  assign out_of_range  = carry_out ^ {4{s1_sign}};

  // Saturation to the bound of the addend's sign, by bits 0-9, 10-19,
  // 20-29 and 30-31
  logic [31:0] saturated;
  logic [31:0] unsaturated;

  assign saturated   = s1_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
  assign unsaturated = {!total[31], total[30:0]};

  always_ff @(posedge clk) begin
    result[9:0]   <= out_of_range[0] ? saturated[9:0]   : unsaturated[9:0];
    result[19:10] <= out_of_range[1] ? saturated[19:10] : unsaturated[19:10];
    result[29:20] <= out_of_range[2] ? saturated[29:20] : unsaturated[29:20];
    result[31:30] <= out_of_range[3] ? saturated[31:30] : unsaturated[31:30];
    clamped       <= out_of_range[3] || s1_nan;
  end

endmodule
