// ----------------------------------------------------------------------
// setup_harness.sv: divider, Newton factor and arc set-up bench
// ----------------------------------------------------------------------

module setup_harness;
  import expander_pkg::*;

  localparam int DIVIDE_LATENCY = 15;
  localparam int STREAM_LIMIT   = 200000;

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

  fp_div_folded u_div (
    .clk    (clk),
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

  // Set-up clock gate, latch-based like the library cell
  logic setup_enable;
  logic enable_latch;
  logic setup_clk;

  always_latch begin
    if (!clk) begin
      enable_latch = setup_enable;
    end
  end

  assign setup_clk = clk & enable_latch;

  logic        setup_busy;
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
    .clk            (setup_clk),
    .rst            (rst),
    .clock_enable   (setup_enable),
    .busy           (setup_busy),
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
  // Divider: operand pairs two or more cycles apart, at random, each
  // quotient read in the one cycle it is due
  // ====================================================================

  task automatic run_divide(input int in_file, input int out_file);
    logic [31:0] a_list [$];
    logic [31:0] b_list [$];
    int          due [$];
    logic [31:0] a;
    logic [31:0] b;
    int          cycle;
    int          next;
    int          done;
    while ($fscanf(in_file, "%h %h\n", a, b) == 2) begin
      a_list.push_back(a);
      b_list.push_back(b);
    end
    cycle = 0;
    next  = 0;
    done  = 0;
    while (done < a_list.size()) begin
      @(negedge clk);
      if (done < due.size() && due[done] == cycle) begin
        $fdisplay(out_file, "%0d %08x", done, div_result);
        done++;
      end
      div_start = 1'b0;
      div_a     = 32'hDEAD_BEEF;
      div_b     = 32'hDEAD_BEEF;
      if ((next == 0 || cycle >= due[next-1] - DIVIDE_LATENCY + 2) && next < a_list.size()
          && $urandom_range(3) != 0) begin
        div_start = 1'b1;
        div_a     = a_list[next];
        div_b     = b_list[next];
        due.push_back(cycle + DIVIDE_LATENCY);
        next++;
      end
      cycle++;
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
      arc_valid = 1'b1;
      arc_r     = r;
      arc_s     = s;
      arc_e     = e;
      arc_a0    = a0;
      arc_cx    = cx;
      arc_cy    = cy;
      #1;
      while (!arc_ready) begin
        @(negedge clk);
        #1;
      end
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
  // Arc set-up: records offered back to back, each result taken after
  // the delay given with its record
  // ====================================================================

  task automatic run_stream(input int in_file, input int out_file);
    logic [31:0] fields [$][6];
    int          delays [$];
    logic [31:0] record [6];
    int          delay;
    int          cycle;
    int          sent;
    int          taken;
    int          waited;
    while ($fscanf(in_file, "%h %h %h %h %h %h %d\n", record[0], record[1], record[2], record[3], record[4],
                   record[5], delay) == 7) begin
      fields.push_back(record);
      delays.push_back(delay);
    end
    cycle  = 0;
    sent   = 0;
    taken  = 0;
    waited = 0;
    while (taken < fields.size() && cycle < STREAM_LIMIT) begin
      @(negedge clk);
      setup_take = 1'b0;
      if (setup_valid) begin
        if (waited == delays[taken]) begin
          $fdisplay(out_file, "%0d %0d %0d %0d %0d %011x %0d %06x %06x %08x %08x %08x", taken, cycle,
                    setup_reject, setup_count, setup_points, setup_step, setup_backward, setup_start,
                    setup_end, setup_rs, setup_cx, setup_cy);
          setup_take = 1'b1;
          taken++;
          waited = 0;
        end else begin
          waited++;
        end
      end
      arc_valid = (sent < fields.size());
      if (arc_valid) begin
        arc_r  = fields[sent][0];
        arc_s  = fields[sent][1];
        arc_e  = fields[sent][2];
        arc_a0 = fields[sent][3];
        arc_cx = fields[sent][4];
        arc_cy = fields[sent][5];
      end
      #1;
      if (arc_valid && arc_ready) begin
        $fdisplay(out_file, "accept %0d %0d", sent, cycle);
        sent++;
      end
      cycle++;
    end
    @(negedge clk);
    setup_take = 1'b0;
    arc_valid  = 1'b0;
    repeat (2) @(negedge clk);
    $fdisplay(out_file, "end %0d %0d", cycle, setup_busy);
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
      $fatal(1, "usage: +mode=divide|factor|setup|stream +in=FILE +out=FILE");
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
    end else if (mode == "setup") begin
      run_setup(in_file, out_file);
    end else begin
      run_stream(in_file, out_file);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
