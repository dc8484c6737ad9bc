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
  assign increment  = half && (below_half || (point[0] ^ whole[0])) && !offset_small;

  // point - (whole + increment) is point + ~whole + !increment
  logic [31:0] addend;
  logic        carry_in;

  assign addend   = offset_small ? 32'd0 : (whole ^ {32{negative}});
  assign carry_in = negative ? !increment : increment;

  logic [31:0] s1_point;
  logic [31:0] s1_addend;
  logic        s1_carry_in;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_large;

  always_ff @(posedge clk) begin
    s1_point    <= point;
    s1_addend   <= addend;
    s1_carry_in <= carry_in;
    s1_sign     <= negative;
    s1_nan      <= offset_nan;
    s1_large    <= offset_large;
  end

  // ====================================================================
  // Stage 2: add, saturate
  // ====================================================================

  logic [33:0] sum;
  logic        out_of_range;

  assign sum          = {{2{s1_point[31]}}, s1_point} + {{2{s1_sign}}, s1_addend} + {33'd0, s1_carry_in};
  assign out_of_range = (sum[33:31] != 3'b000) && (sum[33:31] != 3'b111);

  always_ff @(posedge clk) begin
    if (s1_nan) begin
      result  <= s1_point;
      clamped <= 1'b1;
    end else if (s1_large) begin
      result  <= s1_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
      clamped <= 1'b1;
    end else if (out_of_range) begin
      result  <= sum[33] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      clamped <= 1'b1;
    end else begin
      result  <= sum[31:0];
      clamped <= 1'b0;
    end
  end

endmodule
