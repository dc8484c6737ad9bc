diff --git a/rtl/expander.sv b/rtl/expander.sv
index 0566833..fa3e3c8 100644
--- a/rtl/expander.sv
+++ b/rtl/expander.sv
@@ -135,6 +135,7 @@ module expander
   logic             ev_record_in;
   logic             ev_dropped;
   logic             ev_rejected;
+  logic             ev_input_wait;
   logic             reader_busy;
 
   record_reader u_record_reader (
@@ -165,6 +166,7 @@ module expander
     .ev_record_in  (ev_record_in),
     .ev_dropped    (ev_dropped),
     .ev_rejected   (ev_rejected),
+    .ev_input_wait (ev_input_wait),
     .busy          (reader_busy)
   );
 
@@ -448,6 +450,7 @@ module expander
   // ====================================================================
 
   logic       ev_record_out;
+  logic       ev_output_stall;
   logic [4:0] ev_clamped;
   logic       ev_latency_valid;
   logic [7:0] ev_latency;
@@ -495,6 +498,7 @@ module expander
     .m_axis_tready    (m_axis_tready),
     .cycle_stamp      (cycle_stamp),
     .ev_record_out    (ev_record_out),
+    .ev_output_stall  (ev_output_stall),
     .ev_clamped       (ev_clamped),
     .ev_latency_valid (ev_latency_valid),
     .ev_latency       (ev_latency),
@@ -535,6 +539,8 @@ module expander
     .ev_arc_points      (ev_arc_points),
     .ev_latency_valid   (ev_latency_valid),
     .ev_latency         (ev_latency),
+    .ev_output_stall    (ev_output_stall),
+    .ev_input_wait      (ev_input_wait),
     .status_records     (reader_busy || issue_busy || arc_busy || packer_busy),
     .status_arc_busy    (arc_busy)
   );
diff --git a/rtl/output_packer.sv b/rtl/output_packer.sv
index 741724d..aaa0025 100644
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -56,6 +56,7 @@ module output_packer #(
   // Events and status
   input  logic [7:0]   cycle_stamp,
   output logic         ev_record_out,
+  output logic         ev_output_stall,
   output logic [4:0]   ev_clamped,
   output logic         ev_latency_valid,
   output logic [7:0]   ev_latency,
@@ -689,10 +690,11 @@ module output_packer #(
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      out_valid     <= 1'b0;
-      out_last      <= 1'b0;
-      out_user      <= 1'b0;
-      ev_record_out <= 1'b0;
+      out_valid       <= 1'b0;
+      out_last        <= 1'b0;
+      out_user        <= 1'b0;
+      ev_record_out   <= 1'b0;
+      ev_output_stall <= 1'b0;
     end else begin
       if (output_pop) begin
         out_valid <= 1'b1;
@@ -701,7 +703,8 @@ module output_packer #(
       end else if (m_axis_tready) begin
         out_valid <= 1'b0;
       end
-      ev_record_out <= out_valid && m_axis_tready && out_user;
+      ev_record_out   <= out_valid && m_axis_tready && out_user;
+      ev_output_stall <= out_valid && !m_axis_tready;
     end
   end
 
diff --git a/rtl/record_reader.sv b/rtl/record_reader.sv
index a2f70a5..a0e457c 100644
--- a/rtl/record_reader.sv
+++ b/rtl/record_reader.sv
@@ -41,6 +41,7 @@ module record_reader
   output logic            ev_record_in,
   output logic            ev_dropped,
   output logic            ev_rejected,
+  output logic            ev_input_wait,
   output logic            busy
 );
 
@@ -107,6 +108,20 @@ module record_reader
   assign in_push   = in_tvalid & ready_seen;
   assign head_free = !beat_valid || beat_take;
 
+  // Input waits: a record partly received, ready high and no beat
+  // offered, each seen one cycle late through the input registers
+  logic record_open;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      record_open <= 1'b0;
+    end else if (in_push) begin
+      record_open <= !in_beat[128] && (in_beat[129] || record_open);
+    end
+  end
+
+  assign ev_input_wait = record_open && ready_seen && !in_tvalid;
+
   // Occupancy after this edge
   always_comb begin
     beat_valid_next = beat_valid;
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index b404e1d..d8b490a 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -31,6 +31,8 @@ module reg_block #(
   input  logic [1:0]  ev_arc_points,
   input  logic        ev_latency_valid,
   input  logic [7:0]  ev_latency,
+  input  logic        ev_output_stall,
+  input  logic        ev_input_wait,
 
   // Status
   input  logic        status_records,
@@ -53,8 +55,10 @@ module reg_block #(
   localparam logic [7:0] ADDR_ARC_ISSUE_SPAN   = 8'h13;
   localparam logic [7:0] ADDR_LATENCY_MIN      = 8'h14;
   localparam logic [7:0] ADDR_LATENCY_MAX      = 8'h15;
+  localparam logic [7:0] ADDR_OUTPUT_STALLS    = 8'h16;
+  localparam logic [7:0] ADDR_INPUT_WAITS      = 8'h17;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5045_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5045_0002;
 
   // ====================================================================
   // Register port side (cfg_clk)
@@ -196,6 +200,8 @@ module reg_block #(
   logic [1:0] event_arc_points;
   logic       event_latency_valid;
   logic [7:0] event_latency;
+  logic       event_output_stall;
+  logic       event_input_wait;
   logic       status_records_q;
   logic       status_arc_busy_q;
 
@@ -211,6 +217,8 @@ module reg_block #(
       event_vertex          <= 1'b0;
       event_arc_points      <= 2'd0;
       event_latency_valid   <= 1'b0;
+      event_output_stall    <= 1'b0;
+      event_input_wait      <= 1'b0;
       status_records_q      <= 1'b0;
       status_arc_busy_q     <= 1'b0;
     end else begin
@@ -222,6 +230,8 @@ module reg_block #(
       event_vertex          <= ev_vertex;
       event_arc_points      <= ev_arc_points;
       event_latency_valid   <= ev_latency_valid;
+      event_output_stall    <= ev_output_stall;
+      event_input_wait      <= ev_input_wait;
       status_records_q      <= status_records;
       status_arc_busy_q     <= status_arc_busy;
     end
@@ -240,6 +250,8 @@ module reg_block #(
   logic [31:0] points_clamped;
   logic [31:0] path_vertices;
   logic [31:0] arc_points;
+  logic [31:0] output_stalls;
+  logic [31:0] input_waits;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -251,6 +263,8 @@ module reg_block #(
       points_clamped   <= 32'd0;
       path_vertices    <= 32'd0;
       arc_points       <= 32'd0;
+      output_stalls    <= 32'd0;
+      input_waits      <= 32'd0;
     end else begin
       if (clear_of(access_write, access_addr, ADDR_SCRATCH)) begin
         scratch <= access_wdata;
@@ -297,6 +311,18 @@ module reg_block #(
       end else begin
         arc_points <= arc_points + {30'd0, event_arc_points};
       end
+
+      if (clear_of(access_write, access_addr, ADDR_OUTPUT_STALLS)) begin
+        output_stalls <= 32'd0;
+      end else begin
+        output_stalls <= output_stalls + {31'd0, event_output_stall};
+      end
+
+      if (clear_of(access_write, access_addr, ADDR_INPUT_WAITS)) begin
+        input_waits <= 32'd0;
+      end else begin
+        input_waits <= input_waits + {31'd0, event_input_wait};
+      end
     end
   end
 
@@ -395,6 +421,8 @@ module reg_block #(
       ADDR_ARC_ISSUE_SPAN:   read_value = arc_span;
       ADDR_LATENCY_MIN:      read_value = latency_min_empty ? 32'hFFFF_FFFF : {24'd0, latency_min};
       ADDR_LATENCY_MAX:      read_value = {24'd0, latency_max};
+      ADDR_OUTPUT_STALLS:    read_value = output_stalls;
+      ADDR_INPUT_WAITS:      read_value = input_waits;
       default:               read_value = 32'd0;
     endcase
   end
