// ----------------------------------------------------------------------
// setup_harness.sv: serial divider, Newton factor and arc set-up bench
// ----------------------------------------------------------------------

module setup_harness;
  import expander_pkg::*;

  localparam int DIVIDE_LATENCY = 15;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ====================================================================
  // Units under test
  // ====================================================================

  logic        div_start = 1'b0;
  logic [31:0] div_a     = '0;
  logic [31:0] div_b     = '0;
  logic [31:0] div_result;

  fp_div_serial u_div (
    .clk    (clk),
    .rst    (rst),
    .start  (div_start),
    .a      (div_a),
    .b      (div_b),
    .result (div_result)
  );

  // The factor is compared with the adder it replaces
  logic [31:0] correction = '0;
  logic [31:0] factor;
  logic [31:0] factor_sum;

  newton_factor u_factor (
    .correction (correction),
    .factor     (factor)
  );

  fp_add u_add (
    .clk    (clk),
    .a      (FP_ONE_HALF),
    .b      ({~correction[31], correction[30:0]}),
    .result (factor_sum)
  );

  logic        arc_valid  = 1'b0;
  logic        arc_ready;
  logic [31:0] arc_cx     = '0;
  logic [31:0] arc_cy     = '0;
  logic [31:0] arc_r      = '0;
  logic [31:0] arc_a0     = '0;
  logic [31:0] arc_s      = '0;
  logic [31:0] arc_e      = '0;
  logic        setup_valid;
  logic        setup_take = 1'b0;
  logic        setup_reject;
  logic [15:0] setup_count;
  logic [16:0] setup_points;
  logic [41:0] setup_step;
  logic        setup_backward;
  logic [23:0] setup_start;
  logic [23:0] setup_end;
  logic [31:0] setup_rs;
  logic [31:0] setup_cx;
  logic [31:0] setup_cy;

  arc_setup u_setup (
    .clk            (clk),
    .rst            (rst),
    .arc_valid      (arc_valid),
    .arc_ready      (arc_ready),
    .arc_cx         (arc_cx),
    .arc_cy         (arc_cy),
    .arc_r          (arc_r),
    .arc_a0         (arc_a0),
    .arc_s          (arc_s),
    .arc_e          (arc_e),
    .setup_valid    (setup_valid),
    .setup_take     (setup_take),
    .setup_reject   (setup_reject),
    .setup_count    (setup_count),
    .setup_points   (setup_points),
    .setup_step     (setup_step),
    .setup_backward (setup_backward),
    .setup_start    (setup_start),
    .setup_end      (setup_end),
    .setup_rs       (setup_rs),
    .setup_cx       (setup_cx),
    .setup_cy       (setup_cy)
  );

  // ====================================================================
  // Divider: one division at a time, the result read in the cycle it
  // is due and one cycle before, when the last result must still show
  // ====================================================================

  task automatic run_divide(input int in_file, input int out_file);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] early;
    int          index;
    index = 0;
    while ($fscanf(in_file, "%h %h\n", a, b) == 2) begin
      @(negedge clk);
      div_start = 1'b1;
      div_a     = a;
      div_b     = b;
      @(negedge clk);
      div_start = 1'b0;
      div_a     = 32'hDEAD_BEEF;
      div_b     = 32'hDEAD_BEEF;
      repeat (DIVIDE_LATENCY - 2) @(negedge clk);
      early = div_result;
      @(negedge clk);
      $fdisplay(out_file, "%0d %08x %08x", index, div_result, early);
      index++;
    end
  endtask

  // ====================================================================
  // Factor: every t with a biased exponent of 125 or 126, and +0
  // ====================================================================

  task automatic run_factor(input int out_file);
    logic [31:0] expected [2];
    logic [31:0] inputs [2];
    int          checked;
    int          failures;
    checked  = 0;
    failures = 0;
    for (int i = 0; i <= (1 << 24) + 2; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        if (factor_sum !== expected[1]) begin
          failures++;
          if (failures <= 5) begin
            $fdisplay(out_file, "mismatch t %08x factor %08x adder %08x", inputs[1], expected[1], factor_sum);
          end
        end
        checked++;
      end
      if (i < (1 << 24)) begin
        correction = {1'b0, 8'd125 + 8'(i[23]), i[22:0]};
      end else begin
        correction = FP_ZERO;
      end
      #1;
      expected[1] = expected[0];
      inputs[1]   = inputs[0];
      expected[0] = factor;
      inputs[0]   = correction;
    end
    $fdisplay(out_file, "factor checked %0d failures %0d", checked, failures);
  endtask

  // ====================================================================
  // Arc set-up: one record at a time, taken as soon as it is valid
  // ====================================================================

  task automatic run_setup(input int in_file, input int out_file);
    logic [31:0] r;
    logic [31:0] s;
    logic [31:0] e;
    logic [31:0] a0;
    logic [31:0] cx;
    logic [31:0] cy;
    int          cycles;
    int          index;
    index = 0;
    while ($fscanf(in_file, "%h %h %h %h %h %h\n", r, s, e, a0, cx, cy) == 6) begin
      @(negedge clk);
      while (!arc_ready) begin
        @(negedge clk);
      end
      arc_valid = 1'b1;
      arc_r     = r;
      arc_s     = s;
      arc_e     = e;
      arc_a0    = a0;
      arc_cx    = cx;
      arc_cy    = cy;
      @(negedge clk);
      arc_valid = 1'b0;
      arc_r     = 32'hDEAD_BEEF;
      arc_s     = 32'hDEAD_BEEF;
      arc_e     = 32'hDEAD_BEEF;
      cycles    = 1;
      while (!setup_valid && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      $fdisplay(out_file, "%0d %0d %0d %0d %0d %011x %0d %06x %06x %08x %08x %08x", index, cycles,
                setup_reject, setup_count, setup_points, setup_step, setup_backward, setup_start,
                setup_end, setup_rs, setup_cx, setup_cy);
      setup_take = 1'b1;
      @(negedge clk);
      setup_take = 1'b0;
      index++;
    end
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    string mode;
    string in_path;
    string out_path;
    int    in_file;
    int    out_file;
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "usage: +mode=divide|factor|setup +in=FILE +out=FILE");
    end
    in_file = 0;
    if ($value$plusargs("in=%s", in_path)) begin
      in_file = $fopen(in_path, "r");
    end
    out_file = $fopen(out_path, "w");

    repeat (3) @(negedge clk);
    rst = 1'b0;

    if (mode == "divide") begin
      run_divide(in_file, out_file);
    end else if (mode == "factor") begin
      run_factor(out_file);
    end else begin
      run_setup(in_file, out_file);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
