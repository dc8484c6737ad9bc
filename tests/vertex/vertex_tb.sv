// ----------------------------------------------------------------------
// vertex_tb.sv: unit testbench of the vertex datapath
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module vertex_tb;

  // Slot file word layout, one line of 11 words per slot
  localparam int WORDS      = 11;
  localparam int MAX_SLOTS  = 16384;

  localparam int W_CONTROL  = 0;
  localparam int W_AX       = 1;
  localparam int W_AY       = 2;
  localparam int W_BX       = 3;
  localparam int W_BY       = 4;
  localparam int W_HW       = 5;
  localparam int W_HW2      = 6;
  localparam int W_L2       = 7;
  localparam int W_ES       = 8;
  localparam int W_EE       = 9;
  localparam int W_MODE     = 10;

  // The issuer writes the join unit's entry this many cycles after the
  // segment unit's, once hw^2 and L^2 have left its multiplier
  localparam int JOIN_WRITE_DELAY = expander_pkg::FP_MUL_LATENCY + 6;

  logic [WORDS*32-1:0] slots [MAX_SLOTS];

  // ====================================================================
  // Clock, reset and stimulus signals
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        vx_valid = 1'b0;
  logic [31:0] vx_ax    = '0;
  logic [31:0] vx_ay    = '0;
  logic [31:0] vx_bx    = '0;
  logic [31:0] vx_by    = '0;
  logic [1:0]  vx_kind  = '0;
  logic [2:0]  vx_tag   = '0;
  logic [7:0]  vx_stamp = '0;

  logic        prm_we   = 1'b0;
  logic [2:0]  prm_tag  = '0;
  logic [31:0] prm_hw   = '0;
  logic [31:0] prm_hw2  = '0;
  logic [31:0] prm_l2   = '0;
  logic [31:0] prm_es   = '0;
  logic [31:0] prm_ee   = '0;
  logic        prm_mode = 1'b0;

  // Join unit write, delayed as in the issuer
  logic        join_we   [JOIN_WRITE_DELAY];
  logic [2:0]  join_tag  [JOIN_WRITE_DELAY];
  logic [31:0] join_hw2  [JOIN_WRITE_DELAY];
  logic [31:0] join_l2   [JOIN_WRITE_DELAY];
  logic        join_mode [JOIN_WRITE_DELAY];

  always @(posedge clk) begin
    join_we[0]   <= prm_we && !rst;
    join_tag[0]  <= prm_tag;
    join_hw2[0]  <= prm_hw2;
    join_l2[0]   <= prm_l2;
    join_mode[0] <= prm_mode;
    for (int i = 1; i < JOIN_WRITE_DELAY; i++) begin
      join_we[i]   <= join_we[i-1] && !rst;
      join_tag[i]  <= join_tag[i-1];
      join_hw2[i]  <= join_hw2[i-1];
      join_l2[i]   <= join_l2[i-1];
      join_mode[i] <= join_mode[i-1];
    end
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        sg_valid;
  logic [1:0]  sg_kind;
  logic [2:0]  sg_tag;
  logic [7:0]  sg_stamp;
  logic [31:0] sg_px;
  logic [31:0] sg_py;
  logic [31:0] sg_tx;
  logic [31:0] sg_ty;
  logic [31:0] sg_vx;
  logic [31:0] sg_vy;
  logic [31:0] sg_sq;

  logic        vo_valid;
  logic [1:0]  vo_kind;
  logic [7:0]  vo_stamp;
  logic [1:0]  vo_left_count;
  logic [31:0] vo_left0_x;
  logic [31:0] vo_left0_y;
  logic [31:0] vo_left1_x;
  logic [31:0] vo_left1_y;
  logic [1:0]  vo_right_count;
  logic [31:0] vo_right0_x;
  logic [31:0] vo_right0_y;
  logic [31:0] vo_right1_x;
  logic [31:0] vo_right1_y;
  logic [3:0]  vo_clamped;

  segment_unit u_segment (
    .clk      (clk),
    .rst      (rst),
    .vx_valid (vx_valid),
    .vx_ax    (vx_ax),
    .vx_ay    (vx_ay),
    .vx_bx    (vx_bx),
    .vx_by    (vx_by),
    .vx_kind  (vx_kind),
    .vx_tag   (vx_tag),
    .vx_stamp (vx_stamp),
    .prm_we   (prm_we),
    .prm_tag  (prm_tag[1:0]),
    .prm_hw   (prm_hw),
    .prm_es   (prm_es),
    .prm_ee   (prm_ee),
    .sg_valid (sg_valid),
    .sg_kind  (sg_kind),
    .sg_tag   (sg_tag),
    .sg_stamp (sg_stamp),
    .sg_px    (sg_px),
    .sg_py    (sg_py),
    .sg_tx    (sg_tx),
    .sg_ty    (sg_ty),
    .sg_vx    (sg_vx),
    .sg_vy    (sg_vy),
    .sg_sq    (sg_sq)
  );

  join_unit u_join (
    .clk            (clk),
    .rst            (rst),
    .prm_we         (join_we[JOIN_WRITE_DELAY-1]),
    .prm_tag        (join_tag[JOIN_WRITE_DELAY-1]),
    .prm_hw2        (join_hw2[JOIN_WRITE_DELAY-1]),
    .prm_l2         (join_l2[JOIN_WRITE_DELAY-1]),
    .prm_mode       (join_mode[JOIN_WRITE_DELAY-1]),
    .sg_valid       (sg_valid),
    .sg_kind        (sg_kind),
    .sg_tag         (sg_tag),
    .sg_stamp       (sg_stamp),
    .sg_px          (sg_px),
    .sg_py          (sg_py),
    .sg_tx          (sg_tx),
    .sg_ty          (sg_ty),
    .sg_vx          (sg_vx),
    .sg_vy          (sg_vy),
    .sg_sq          (sg_sq),
    .vo_valid       (vo_valid),
    .vo_kind        (vo_kind),
    .vo_stamp       (vo_stamp),
    .vo_left_count  (vo_left_count),
    .vo_left0_x     (vo_left0_x),
    .vo_left0_y     (vo_left0_y),
    .vo_left1_x     (vo_left1_x),
    .vo_left1_y     (vo_left1_y),
    .vo_right_count (vo_right_count),
    .vo_right0_x    (vo_right0_x),
    .vo_right0_y    (vo_right0_y),
    .vo_right1_x    (vo_right1_x),
    .vo_right1_y    (vo_right1_y),
    .vo_clamped     (vo_clamped)
  );

  // ====================================================================
  // Cycle counter and output log
  // ====================================================================

  int unsigned cycle = 0;
  int          log_file;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (vo_valid) begin
      $fwrite(log_file, "V %0d %0d %0d %0d %0d %08x %08x %08x %08x %08x %08x %08x %08x %0d\n",
              cycle, vo_kind, 8'(cycle[7:0] - vo_stamp), vo_left_count, vo_right_count,
              vo_left0_x, vo_left0_y, vo_left1_x, vo_left1_y,
              vo_right0_x, vo_right0_y, vo_right1_x, vo_right1_y, vo_clamped);
    end
  end

  // ====================================================================
  // Slot issue
  // ====================================================================

  function automatic logic [31:0] word(input int slot, input int index);
    return slots[slot][(WORDS-1-index)*32 +: 32];
  endfunction

  // Idle inputs carry noise so that only valid cycles can matter
  task automatic scramble_slot();
    vx_ax    = $urandom;
    vx_ay    = $urandom;
    vx_bx    = $urandom;
    vx_by    = $urandom;
    vx_kind  = 2'($urandom);
    vx_tag   = 3'($urandom);
    vx_stamp = 8'($urandom);
  endtask

  task automatic scramble_parameters();
    prm_tag  = 3'($urandom);
    prm_hw   = $urandom;
    prm_hw2  = $urandom;
    prm_l2   = $urandom;
    prm_es   = $urandom;
    prm_ee   = $urandom;
    prm_mode = 1'($urandom);
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    vx_valid = 1'b0;
    prm_we   = 1'b0;
    scramble_slot();
    scramble_parameters();
  endtask

  string       slot_path;
  string       log_path;
  int          slot_count;
  logic [31:0] control;
  logic [2:0]  next_tag;
  logic [2:0]  record_tag;
  int          gap;
  int          lead;
  int          flush_delay;

  initial begin
    if (!$value$plusargs("slots=%s", slot_path)) begin
      $fatal(1, "missing +slots=");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "missing +log=");
    end
    if (!$value$plusargs("count=%d", slot_count)) begin
      $fatal(1, "missing +count=");
    end
    $readmemh(slot_path, slots, 0, slot_count - 1);
    log_file = $fopen(log_path, "w");
    $fwrite(log_file, "L %0d %0d %0d %0d\n", u_join.VERTEX_DATAPATH_LATENCY,
            u_segment.SEGMENT_LATENCY, u_join.JOIN_LATENCY,
            expander_pkg::VERTEX_LATENCY - 2 - expander_pkg::PACKER_WRITE_LATENCY);

    next_tag   = '0;
    record_tag = '0;
    repeat (6) idle_cycle();
    rst = 1'b0;
    repeat (3) idle_cycle();

    for (int slot = 0; slot < slot_count; slot++) begin
      control     = word(slot, W_CONTROL);
      gap         = int'(control[15:8]);
      lead        = int'(control[23:16]);
      flush_delay = int'(control[31:24]);

      // Gap after the previous slot. A parameter write may take the
      // cycle right after a slot, otherwise one idle cycle is the minimum.
      for (int i = 0; i < gap; i++) begin
        idle_cycle();
      end
      if (!control[0]) begin
        idle_cycle();
      end

      // Parameter write of a new record. Records have two slots or more,
      // so a tag comes round again only after every lookup of its last
      // record, as in the issuer.
      if (control[0]) begin
        @(negedge clk);
        scramble_slot();
        prm_we     = 1'b1;
        prm_tag    = next_tag;
        prm_hw     = word(slot, W_HW);
        prm_hw2    = word(slot, W_HW2);
        prm_l2     = word(slot, W_L2);
        prm_es     = word(slot, W_ES);
        prm_ee     = word(slot, W_EE);
        prm_mode   = word(slot, W_MODE) [0];
        vx_valid   = 1'b0;
        record_tag = next_tag;
        next_tag   = next_tag + 3'd1;
        for (int i = 1; i < lead; i++) begin
          idle_cycle();
        end
      end

      // Slot
      @(negedge clk);
      prm_we = 1'b0;
      scramble_parameters();
      vx_valid = 1'b1;
      vx_ax    = word(slot, W_AX);
      vx_ay    = word(slot, W_AY);
      vx_bx    = word(slot, W_BX);
      vx_by    = word(slot, W_BY);
      vx_kind  = control[3:2];
      vx_tag   = record_tag;
      vx_stamp = cycle[7:0];

      // Core reset while this slot and its record are in flight
      if (flush_delay != 0) begin
        for (int i = 0; i < flush_delay; i++) begin
          idle_cycle();
        end
        rst = 1'b1;
        repeat (3) idle_cycle();
        rst      = 1'b0;
        next_tag = '0;
      end
    end

    repeat (200) idle_cycle();
    $fwrite(log_file, "E %0d\n", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
