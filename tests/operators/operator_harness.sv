// ----------------------------------------------------------------------
// operator_harness.sv: drives the binary32 operators from a vector file
// ----------------------------------------------------------------------

module operator_harness;
  import expander_pkg::*;

  // Operands of one vector, one line of the vector file
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic [32:0] int_value;
  logic [31:0] rsqrt_x;
  logic [31:0] grid_point;
  logic [31:0] grid_offset;

  logic [31:0] add_result;
  logic [31:0] mul_result;
  logic [31:0] div_result;
  logic [31:0] int_result;
  logic [31:0] rsqrt_result;
  logic [31:0] grid_result;
  logic        grid_clamped;

  logic clk = 1'b0;

  fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  fp_div u_div (
    .clk    (clk),
    .a      (div_a),
    .b      (div_b),
    .result (div_result)
  );

  fp_from_int u_from_int (
    .clk    (clk),
    .value  (int_value),
    .result (int_result)
  );

  fp_rsqrt u_rsqrt (
    .clk    (clk),
    .x      (rsqrt_x),
    .result (rsqrt_result)
  );

  fp_to_grid u_to_grid (
    .clk     (clk),
    .point   (grid_point),
    .offset  (grid_offset),
    .result  (grid_result),
    .clamped (grid_clamped)
  );

  always #5 clk = ~clk;

  // Result of vector i leaves operator X in cycle i + LATENCY
  task automatic report(input int out, input int cycle, input int count);
    if (cycle >= FP_ADD_LATENCY && cycle - FP_ADD_LATENCY < count) begin
      $fdisplay(out, "add %0d %08x", cycle - FP_ADD_LATENCY, add_result);
    end
    if (cycle >= FP_MUL_LATENCY && cycle - FP_MUL_LATENCY < count) begin
      $fdisplay(out, "mul %0d %08x", cycle - FP_MUL_LATENCY, mul_result);
    end
    if (cycle >= FP_DIV_LATENCY && cycle - FP_DIV_LATENCY < count) begin
      $fdisplay(out, "div %0d %08x", cycle - FP_DIV_LATENCY, div_result);
    end
    if (cycle >= FP_FROM_INT_LATENCY && cycle - FP_FROM_INT_LATENCY < count) begin
      $fdisplay(out, "from_int %0d %08x", cycle - FP_FROM_INT_LATENCY, int_result);
    end
    if (cycle >= FP_RSQRT_LATENCY && cycle - FP_RSQRT_LATENCY < count) begin
      $fdisplay(out, "rsqrt %0d %08x", cycle - FP_RSQRT_LATENCY, rsqrt_result);
    end
    if (cycle >= FP_TO_GRID_LATENCY && cycle - FP_TO_GRID_LATENCY < count) begin
      $fdisplay(out, "to_grid %0d %08x %0d", cycle - FP_TO_GRID_LATENCY, grid_result, grid_clamped);
    end
  endtask

  initial begin
    string vector_path;
    string result_path;
    int    vectors;
    int    results;
    int    count;
    int    fields;
    int    cycle;
    int    drain;

    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE");
    end
    vectors = $fopen(vector_path, "r");
    results = $fopen(result_path, "w");
    if (vectors == 0 || results == 0) begin
      $fatal(1, "cannot open the vector or result file");
    end

    // Operands change on the falling edge, half a cycle before the
    // registers sample them.
    count = 0;
    cycle = 0;
    drain = 0;
    @(negedge clk);
    while (drain <= FP_RSQRT_LATENCY + FP_DIV_LATENCY) begin
      fields = 0;
      if (!$feof(vectors)) begin
        fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h\n", add_a, add_b, mul_a, mul_b, div_a, div_b,
                         int_value, rsqrt_x, grid_point, grid_offset);
      end
      if (fields == 10) begin
        count++;
      end else begin
        drain++;
      end
      @(posedge clk);
      cycle++;
      #1;
      report(results, cycle, count);
      @(negedge clk);
    end

    $fclose(vectors);
    $fclose(results);
    $finish;
  end

endmodule
