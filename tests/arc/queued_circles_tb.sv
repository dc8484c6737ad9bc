// ----------------------------------------------------------------------
// queued_circles_tb.sv: arc issue span of the whole expander
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module queued_circles_tb #(
  parameter int ARC_LANES = 1
);

  localparam int MAX_BEATS = 1 << 12;
  localparam int TIMEOUT   = 400000;

  localparam logic [7:0] REG_ARC_LANES      = 8'h04;
  localparam logic [7:0] REG_RECORDS_OUT    = 8'h09;
  localparam logic [7:0] REG_PATH_VERTICES  = 8'h10;
  localparam logic [7:0] REG_ARC_POINTS     = 8'h12;
  localparam logic [7:0] REG_ARC_ISSUE_SPAN = 8'h13;

  logic [129:0] beats [MAX_BEATS];

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n   = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         reg_req   = 1'b0;
  logic [7:0]   reg_addr  = 8'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  expander #(
    .ARC_LANES (ARC_LANES)
  ) dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Log
  // ====================================================================

  int   cycle = 0;
  int   log_file;
  int   idle_run = 0;
  logic sending = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      $fwrite(log_file, "B %0d\n", cycle);
    end
    if (rst_n && dut.ev_arc_points != 2'd0) begin
      $fwrite(log_file, "A %0d %0d\n", cycle, dut.ev_arc_points);
    end
    if (rst_n && m_axis_tvalid) begin
      $fwrite(log_file, "W %0d %0d %0d %032x\n", cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
    if (sending || m_axis_tvalid || dut.reader_busy || dut.issue_busy || dut.arc_busy
        || dut.packer_busy) begin
      idle_run <= 0;
    end else begin
      idle_run <= idle_run + 1;
    end
  end

  // ====================================================================
  // Register reads
  // ====================================================================

  task automatic reg_read(input logic [7:0] address, input string name);
    int waited;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req  = 1'b1;
    waited   = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack) begin
      $fwrite(log_file, "R %s %0d\n", name, reg_rdata);
    end else begin
      $fwrite(log_file, "X no acknowledge for %s\n", name);
    end
    reg_req = 1'b0;
    while (reg_ack && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // ====================================================================
  // Input stream at one beat a cycle
  // ====================================================================

  string beat_path;
  string log_path;
  int    beat_count;

  initial begin
    if (!$value$plusargs("beats=%s", beat_path)) begin
      $fatal(1, "missing +beats=");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "missing +log=");
    end
    if (!$value$plusargs("count=%d", beat_count)) begin
      $fatal(1, "missing +count=");
    end
    if (beat_count > MAX_BEATS) begin
      $fatal(1, "%0d beats, at most %0d", beat_count, MAX_BEATS);
    end
    $readmemh(beat_path, beats, 0, beat_count - 1);
    log_file = $fopen(log_path, "w");

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    for (int i = 0; i < beat_count; i++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beats[i][127:0];
      s_axis_tlast  = beats[i][128];
      s_axis_tuser  = beats[i][129];
      while (!s_axis_tready) @(negedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    sending       = 1'b0;

    while (idle_run < 100) begin
      @(posedge clk);
      if (cycle > TIMEOUT) begin
        $fwrite(log_file, "X timeout\n");
        break;
      end
    end

    reg_read(REG_ARC_LANES, "ARC_LANES");
    reg_read(REG_RECORDS_OUT, "RECORDS_OUT");
    reg_read(REG_PATH_VERTICES, "PATH_VERTICES");
    reg_read(REG_ARC_POINTS, "ARC_POINTS");
    reg_read(REG_ARC_ISSUE_SPAN, "ARC_ISSUE_SPAN");
    $fwrite(log_file, "E %0d\n", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
