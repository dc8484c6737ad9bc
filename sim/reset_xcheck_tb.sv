// ----------------------------------------------------------------------
// reset_xcheck_tb.sv: four-state reset check of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS     = 0.833;
  localparam real CFG_PERIOD_NS     = 5.0;
  localparam real RESET_LOW_NS      = 20.0;
  localparam real CHECK_WINDOW_NS   = 200.0;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  expander dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The two clocks start out of phase, as they are asynchronous
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  initial begin
    #(CFG_PERIOD_NS / 4.0);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;
  end

  // ====================================================================
  // Checked outputs
  // ====================================================================

  // Data buses and scan_out are left out: the data registers have no
  // reset by design, and scan_out shows the last flop of each chain.
  localparam int CHECKED = 5;
  wire [CHECKED-1:0] control = {reg_ack, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  function automatic string name_of(int index);
    case (index)
      0:       return "s_axis_tready";
      1:       return "m_axis_tvalid";
      2:       return "m_axis_tlast";
      3:       return "m_axis_tuser";
      default: return "reg_ack";
    endcase
  endfunction

  int unknown_count [CHECKED];
  int unknown_total;
  int samples;

  // ====================================================================
  // Reset and check window
  // ====================================================================

  // +no_core_reset keeps rst_n high, the negative case
  initial begin
    bit no_core_reset;
    no_core_reset = $test$plusargs("no_core_reset");
    rst_n     = no_core_reset;
    cfg_rst_n = 1'b0;
    if (no_core_reset) begin
      $display("reset check: rst_n never asserted, cfg_rst_n low for %0.1f ns", RESET_LOW_NS);
    end else begin
      $display("reset check: rst_n and cfg_rst_n low for %0.1f ns", RESET_LOW_NS);
    end

    #(RESET_LOW_NS);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    samples = 0;
    repeat (int'(CHECK_WINDOW_NS / CLK_PERIOD_NS)) begin
      @(negedge clk);
      samples++;
      for (int index = 0; index < CHECKED; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            $display("X at %0.3f ns: %s = %b", $realtime, name_of(index), control[index]);
          end
          unknown_count[index]++;
        end
      end
    end

    unknown_total = 0;
    for (int index = 0; index < CHECKED; index++) begin
      $display("%-14s %s (%0d of %0d samples unknown)", name_of(index),
               unknown_count[index] ? "FAILED" : "known", unknown_count[index], samples);
      unknown_total += unknown_count[index];
    end
    if (unknown_total == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
