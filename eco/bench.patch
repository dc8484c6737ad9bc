diff --git a/tb/README.rst b/tb/README.rst
index 9d4e8b0..76420a8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,7 +41,10 @@ Run                 Stimulus and checks
 ==================  ==========================================================================
 ``workload``        the case in its three phases (long paths, arcs, short paths), each
                     started from idle with the rate registers cleared; every word and
-                    counter compared; prints the rate and latency figures
+                    counter compared; prints the rate and latency figures. It runs
+                    without gaps or back-pressure, which would change the figures, so
+                    both event counters are checked exactly at its end for what this
+                    traffic gives
 ``random_paths``    every output word and counter compared
 ``joins``           every output word and counter compared; besides the hand-made joins
                     the case holds corners whose inner length lies within a few units
@@ -58,7 +61,11 @@ Run                 Stimulus and checks
                     beyond the range (rejected), and records whose chord product
                     ``m`` lies just below or at ``2^16``, or above it, with
                     ``r/(8e)`` near ``10^8`` or ``2 x 10^9`` (each rejected)
-``framing``         every output word and counter compared
+``framing``         with gaps and back-pressure as in ``backpressure``, and at least one
+                    idle cycle after every beat, so that the waits show the record
+                    state after each stray beat, ``tuser`` inside a record,
+                    single-beat record and early ``tlast``; every output word and
+                    counter compared, both event counters exact at the end
 ``records``         every output word and counter compared; back-to-back paths of two
                     and three points, each with its own half width, limit, extensions
                     and mode, so that a parameter entry read one record early or late
@@ -68,7 +75,8 @@ Run                 Stimulus and checks
                     ones, and records that take no tag (a rejected path, a framing
                     error) between two that do
 ``backpressure``    case ``traffic`` with ``m_axis_tready`` and ``s_axis_tvalid`` gaps
-                    in random bursts (seeded)
+                    in random bursts (seeded), also inside records; both event counters
+                    exact at the idle end
 ``registers``       reset values and access types of all 256 indexes, ``SCRATCH``
                     patterns, write-to-clear of each counter alone, ignored writes,
                     reads that change nothing, ``STATUS`` with a long circle stalled,
@@ -76,16 +84,27 @@ Run                 Stimulus and checks
                     one to three cycles (a write of ``SCRATCH``, a read of ``ID`` and
                     a clear of ``RECORDS_IN``, each performed once and never
                     acknowledged), and an access in the first ``cfg_clk`` cycle
-                    after each reset
+                    after each reset; ``ID`` 0x50450002, and a clear of
+                    ``OUTPUT_STALLS`` and of ``INPUT_WAITS`` while a word waits at the
+                    output with ``m_axis_tready`` low and a path is open after its
+                    first beat with nothing on offer, both counters read after each
+                    clear within their bounds
 ``core_reset``      core reset after random traffic, in each ``clk`` cycle of a read
                     and of a write, inside a path whose point beats look like an arc
                     record, and with input and output both inside a record of case
-                    ``traffic``, which is then sent again and compared
+                    ``traffic``, which is then sent again and compared; a core reset
+                    with both events held, the word and the open path offered again
+                    at once, and each event counter read first in the first
+                    ``cfg_clk`` cycle after it, within its bounds
 ``cfg_reset``       register-port reset after random records and register accesses,
                     with the core's counters, records in flight and sequence numbers
                     running on; then in each cycle of a read and of a write while
                     case ``traffic`` runs with gaps and back-pressure, sent again until
-                    the resets end; every copy compared, sequence numbers running on
+                    the resets end; every copy compared, sequence numbers running on;
+                    the random records sent with an idle cycle after every beat and
+                    both event counters exact at the idle point after them, and each
+                    read first in the first ``cfg_clk`` cycle after a register-port
+                    reset made with both events held
 ``both_resets``     both resets from power-up at their minimum length, then together
                     after random traffic and register accesses, and in each ``clk``
                     cycle of a read and of a write; then case ``traffic``
@@ -171,6 +190,34 @@ end of run                                   ``LATENCY_MIN`` = ``LATENCY_MAX`` =
 is 0 the run prints a warning and checks the register against the limit
 alone.
 
+The bench counts output stalls and input waits itself from the ports, by
+the rules of the Expander Specification, section 11.1. It takes the ports of
+each ``clk`` cycle at the sample point and counts the cycle at the edge that
+ends it, where the core reset of that edge is known: a cycle whose ending
+edge resets the core counts nothing and ends any open record, so a beat
+taken in the first cycle of the reset opens none. For each counter it keeps
+the total since power-up, the total at the last core reset, and the totals
+at the request and at the acknowledge of the last clear. Because the core
+makes an access in a cycle that the ports do not show, a read is checked
+between two counts, as listed below.
+
+=========================  ==========================================================
+Bound                      Events counted by the bench
+=========================  ==========================================================
+lower                      from the acknowledge of the last clear, or the end of the
+                           last core reset, to the request of the read
+upper                      from the request of the last clear, or the end of the
+                           last core reset, to the acknowledge of the read
+=========================  ==========================================================
+
+Both bounds are equal when no event falls into either window. Every check of
+the counters at an idle point, after the last record has closed any open
+one, requires this and checks both counters exactly. After a core reset they
+are expected to read 0 only while the sender is held with nothing on offer.
+Reads of 0x16 and 0x17 in random register traffic are bounded when no core
+reset starts between their request and acknowledge. The exact cycle of each
+count is left to the counter probe of section 6.
+
 4. Figures
 ==========
 
@@ -226,6 +273,17 @@ S5     ``core_reset``,     every cycle of a transfer; a read that returns the pr
 S6     ``core_reset``      a path cut after its first point beat, whose remaining beats
                            form a valid arc record, followed by a zero-radius arc that must
                            be the only output
+E1     ``registers``       the counter probe of section 6 asserts both counters after every
+       (probe build)       edge, through the clears made with each event held; its copy
+                           with one more register on the wait path fails
+E2     ``framing``,        framing faults sent with input gaps after every beat and with
+       ``cfg_reset``       back-pressure, counters exact at the end; random records with
+                           stray and misflagged beats, spaced alike, counters exact at the
+                           idle point after the closing record
+E3     ``core_reset``,     0 after a core reset only while the sender is held with nothing
+       ``both_resets``     on offer, else within the request and acknowledge counts
+E4     ``core_reset``,     each counter read first in the first ``cfg_clk`` cycle after a
+       ``cfg_reset``       reset made with both events held, within its bounds
 =====  ==================  ===================================================================
 
 6. Internal Probes
@@ -266,6 +324,11 @@ Probe                    Check                                       Negative ca
                          unit, the five lookups of the join unit,
                          and radius, centre and point count in the
                          arc unit
+``event_counter_check``  ``OUTPUT_STALLS`` and ``INPUT_WAITS``       one more register on the wait path in the
+                         after every ``clk`` edge, against both      register block: fires at the first wait
+                         events followed from the ports (73,938      of the ``registers`` run, at 23,502 ns
+                         edges, 3,313 stalls, 416 waits and two      ("INPUT_WAITS holds 0, expected 1")
+                         clears of each in ``registers``)
 =======================  ==========================================  ==========================================
 
 The order check counts, for each entry, the writes, and at each read point
@@ -274,6 +337,15 @@ consecutive records never share a tag. A read passes when the two counts are
 equal. The write timing and the margins are those of the Expander
 Specification, section 4.3.
 
+The counter probe takes the ports at each ``clk`` edge. The event of cycle
+``c`` enters its first stage at the edge that ends ``c`` and the counter at
+the edge that ends ``c + 2``. A clearing write that the register block
+performs in cycle ``k`` (``access_pending`` with ``access_we``) zeroes the
+counter at the edge that ends ``k``, and the event of cycle ``k - 2``,
+which arrives there, is lost. A core reset empties both stages and ends an
+open record. The copy with the extra wait register passes the bench's own
+reads, which are bounded or taken at idle points, so only the probe finds it.
+
 On the copy with the late write, the order check stops the ``records`` run
 at 70 ns with "segment unit: read 0 of entry 0 at its record 1 finds 0
 writes". Let past its first error, it fires on 126 reads, and the run's own
@@ -296,8 +368,10 @@ local run needs a copy in which the write replaces the word, as sign-off
 uses. In the bench sign-off run of commit a0b502c the twelve runs took
 8.6 s together, of which the ``arcs`` run took 3.9 s and ``records``
 0.05 s. The rejected arcs added in that commit cost their set-up cycles
-alone. The probe build of section 6 is made and run by
-``tb/run_probes.sh``.
+alone. With the counters of release 1.2, in the bench sign-off run of the
+patched copy (``signoff/expander_eco1.toml``), the twelve runs took 14.4 s
+together on a shared machine on which those of release 1.1 took 11.4 s.
+The probe build of section 6 is made and run by ``tb/run_probes.sh``.
 
 8. Coverage
 ===========
diff --git a/tb/expander_probes.sv b/tb/expander_probes.sv
index e1152c4..5545235 100644
--- a/tb/expander_probes.sv
+++ b/tb/expander_probes.sv
@@ -160,3 +160,116 @@ bind arc_unit parameter_order_check #(
                 line_valid_q[LANE_GRID_AT-2], line_valid_q[LANE_MUL_AT-2]}),
   .read_tags  ({line_tag_q[LANE_LATENCY-2], line_tag_q[LANE_GRID_AT-2], line_tag_q[LANE_MUL_AT-2]})
 );
+
+// ======================================================================
+// Stream event counters
+// ======================================================================
+
+// Both events are followed from the ports. The event of cycle c enters
+// the first stage at the edge that ends c and the counter at the edge that
+// ends c + 2. A clearing write performed in cycle k zeroes the counter at
+// the edge that ends k, and the event that arrives there, that of cycle
+// k - 2, is lost. A core reset empties every stage and ends an open record.
+module event_counter_check (
+  input logic        clk,
+  input logic        rst,
+  input logic        m_axis_tvalid,
+  input logic        m_axis_tready,
+  input logic        s_axis_tvalid,
+  input logic        s_axis_tready,
+  input logic        s_axis_tuser,
+  input logic        s_axis_tlast,
+  input logic        access_pending,
+  input logic        access_we,
+  input logic [7:0]  access_addr,
+  input logic [31:0] output_stalls,
+  input logic [31:0] input_waits
+);
+
+  localparam logic [7:0] ADDR_OUTPUT_STALLS = 8'h16;
+  localparam logic [7:0] ADDR_INPUT_WAITS   = 8'h17;
+
+  bit          started;
+  bit          record_open;
+  logic [1:0]  first_stage;
+  logic [1:0]  second_stage;
+  logic [31:0] expected_stalls;
+  logic [31:0] expected_waits;
+  int          checked_edges;
+  int          checked_clears [2];
+  int          counted [2];
+
+  initial begin
+    started        = 1'b0;
+    record_open    = 1'b0;
+    first_stage    = 2'b00;
+    second_stage   = 2'b00;
+    checked_edges  = 0;
+    checked_clears = '{0, 0};
+    counted        = '{0, 0};
+  end
+
+  always @(posedge clk) begin
+    logic clear_stalls;
+    logic clear_waits;
+
+    // Values left by the previous edge
+    if (started) begin
+      checked_edges++;
+      assert (output_stalls == expected_stalls)
+        else $error("OUTPUT_STALLS holds %0d, expected %0d", output_stalls, expected_stalls);
+      assert (input_waits == expected_waits)
+        else $error("INPUT_WAITS holds %0d, expected %0d", input_waits, expected_waits);
+    end
+
+    // This edge
+    if (rst) begin
+      started         = 1'b1;
+      record_open     = 1'b0;
+      first_stage     = 2'b00;
+      second_stage    = 2'b00;
+      expected_stalls = 32'd0;
+      expected_waits  = 32'd0;
+    end else if (started) begin
+      clear_stalls = access_pending && access_we && access_addr == ADDR_OUTPUT_STALLS;
+      clear_waits  = access_pending && access_we && access_addr == ADDR_INPUT_WAITS;
+      if (clear_stalls)
+        checked_clears[0]++;
+      if (clear_waits)
+        checked_clears[1]++;
+      counted[0] += int'(second_stage[0] && !clear_stalls);
+      counted[1] += int'(second_stage[1] && !clear_waits);
+      expected_stalls = clear_stalls ? 32'd0 : expected_stalls + {31'd0, second_stage[0]};
+      expected_waits  = clear_waits ? 32'd0 : expected_waits + {31'd0, second_stage[1]};
+      second_stage = first_stage;
+      first_stage  = {record_open && s_axis_tready && !s_axis_tvalid, m_axis_tvalid && !m_axis_tready};
+      if (s_axis_tvalid && s_axis_tready) begin
+        if (s_axis_tuser)
+          record_open = !s_axis_tlast;
+        else if (s_axis_tlast)
+          record_open = 1'b0;
+      end
+    end
+  end
+
+  final
+    $display("INFO event counters: %0d clk edges checked, %0d stalls and %0d waits counted, %0d and %0d clears",
+             checked_edges, counted[0], counted[1], checked_clears[0], checked_clears[1]);
+
+endmodule
+
+bind expander event_counter_check u_event_counter_check (
+  .clk            (clk),
+  .rst            (rst),
+  .m_axis_tvalid  (m_axis_tvalid),
+  .m_axis_tready  (m_axis_tready),
+  .s_axis_tvalid  (s_axis_tvalid),
+  .s_axis_tready  (s_axis_tready),
+  .s_axis_tuser   (s_axis_tuser),
+  .s_axis_tlast   (s_axis_tlast),
+  .access_pending (u_reg_block.access_pending),
+  .access_we      (u_reg_block.access_we),
+  .access_addr    (u_reg_block.access_addr),
+  .output_stalls  (u_reg_block.output_stalls),
+  .input_waits    (u_reg_block.input_waits)
+);
diff --git a/tb/expander_tb.sv b/tb/expander_tb.sv
index 2edb632..df667e2 100644
--- a/tb/expander_tb.sv
+++ b/tb/expander_tb.sv
@@ -26,7 +26,7 @@ module expander_tb;
   localparam int RESET_MIN_CYCLES = 24;
   localparam int REG_TIMEOUT      = 400;
 
-  localparam logic [31:0] ID_VALUE  = 32'h5045_0001;
+  localparam logic [31:0] ID_VALUE  = 32'h5045_0002;
   localparam logic [31:0] ALL_ONES  = 32'hFFFF_FFFF;
   localparam logic [15:0] TYPE_PATH = 16'hC501;
   localparam logic [15:0] TYPE_ARC  = 16'hC502;
@@ -56,12 +56,19 @@ module expander_tb;
   localparam logic [7:0] REG_ARC_ISSUE_SPAN   = 8'h13;
   localparam logic [7:0] REG_LATENCY_MIN      = 8'h14;
   localparam logic [7:0] REG_LATENCY_MAX      = 8'h15;
+  localparam logic [7:0] REG_OUTPUT_STALLS    = 8'h16;
+  localparam logic [7:0] REG_INPUT_WAITS      = 8'h17;
 
   // Counters in the order of the vector count files
   localparam logic [7:0] COUNTER_ADDRESS [0:6] = '{REG_RECORDS_IN, REG_RECORDS_OUT, REG_RECORDS_DROPPED,
                                                    REG_RECORDS_REJECTED, REG_POINTS_CLAMPED, REG_PATH_VERTICES,
                                                    REG_ARC_POINTS};
 
+  // Stream event counters
+  localparam int EVENT_STALL = 0;
+  localparam int EVENT_WAIT  = 1;
+  localparam logic [7:0] EVENT_ADDRESS [0:1] = '{REG_OUTPUT_STALLS, REG_INPUT_WAITS};
+
   // Record classes of the workload phases
   localparam int KIND_LONG  = 0;
   localparam int KIND_ARC   = 1;
@@ -294,8 +301,12 @@ module expander_tb;
 
   // Beats are {tuser, tlast, tdata}. A beat on offer stays on offer until it
   // is taken, also through a core reset, as a sender that is not reset would.
+  // With tx_spaced set every taken beat is followed by at least one cycle
+  // with nothing on offer, so that a wait shows the record state after each
+  // beat.
   logic [129:0] tx_queue [$];
   int           tx_gap_percent;
+  bit           tx_spaced;
   bit           tx_hold;
   bit           tx_taken;
   int           tx_accepted;
@@ -306,14 +317,17 @@ module expander_tb;
     s_axis_tlast   = 1'b0;
     s_axis_tuser   = 1'b0;
     tx_gap_percent = 0;
+    tx_spaced      = 1'b0;
     tx_hold        = 1'b0;
     tx_taken       = 1'b0;
     tx_accepted    = 0;
     forever begin
+      bit rest;
       @(clk_drive);
       if (!s_axis_tvalid || tx_taken) begin
+        rest = tx_spaced && tx_taken;
         tx_taken = 1'b0;
-        if (tx_queue.size() > 0 && !tx_hold && !chance(tx_gap_percent)) begin
+        if (tx_queue.size() > 0 && !tx_hold && !rest && !chance(tx_gap_percent)) begin
           {s_axis_tuser, s_axis_tlast, s_axis_tdata} = tx_queue[0];
           s_axis_tvalid = 1'b1;
         end else begin
@@ -624,6 +638,86 @@ module expander_tb;
     previous_ack = reg_ack;
   end
 
+  // ----------------------------------------------------------------------
+  // Output stalls and input waits
+  // ----------------------------------------------------------------------
+
+  // The ports of each clk cycle are taken at its sample point and counted
+  // at the edge that ends it, where the core reset of that edge is known.
+  // A cycle whose ending edge resets the core counts no event and ends any
+  // open record, so the beat of the reset's first cycle starts none.
+  logic [5:0] event_ports;
+  logic [2:0] event_rst_history;
+  bit         event_in_reset;
+  bit         event_record_open;
+  longint     event_cycle;
+  int         event_reset_starts;
+
+  // Totals since power-up. A count starts at a clear or a reset, and the
+  // two bases are the totals at the earliest and at the latest cycle at
+  // which it can have started.
+  longint event_total       [0:1];
+  longint event_reset_total [0:1];
+  longint event_base_early  [0:1];
+  longint event_base_late   [0:1];
+  longint event_base_cycle  [0:1];
+
+  initial begin
+    event_ports        = '0;
+    event_rst_history  = '0;
+    event_in_reset     = 1'b1;
+    event_record_open  = 1'b0;
+    event_cycle        = 0;
+    event_reset_starts = 0;
+    foreach (event_total[i]) begin
+      event_total[i]       = 0;
+      event_reset_total[i] = 0;
+      event_base_early[i]  = 0;
+      event_base_late[i]   = 0;
+      event_base_cycle[i]  = 0;
+    end
+  end
+
+  always @(clk_sample)
+    event_ports = {m_axis_tvalid, m_axis_tready, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast};
+
+  always @(posedge clk) begin
+    logic out_valid;
+    logic out_ready;
+    logic in_valid;
+    logic in_ready;
+    logic in_user;
+    logic in_last;
+    bit   reset_edge;
+    {out_valid, out_ready, in_valid, in_ready, in_user, in_last} = event_ports;
+    event_rst_history = {event_rst_history[1:0], rst_n};
+    reset_edge = test_mode ? !event_rst_history[0] : !event_rst_history[2];
+    event_cycle++;
+    if (reset_edge) begin
+      if (!event_in_reset)
+        event_reset_starts++;
+      event_record_open = 1'b0;
+      foreach (event_total[i]) begin
+        event_reset_total[i] = event_total[i];
+        event_base_early[i]  = event_total[i];
+        event_base_late[i]   = event_total[i];
+        event_base_cycle[i]  = event_cycle;
+      end
+    end else begin
+      if (out_valid && !out_ready)
+        event_total[EVENT_STALL]++;
+      if (event_record_open && in_ready && !in_valid)
+        event_total[EVENT_WAIT]++;
+      if (in_valid && in_ready) begin
+        if (in_user)
+          event_record_open = !in_last;
+        else if (in_last)
+          event_record_open = 1'b0;
+      end
+    end
+    event_in_reset = reset_edge;
+  end
+
   // ----------------------------------------------------------------------
   // Reset pulses
   // ----------------------------------------------------------------------
@@ -697,6 +791,14 @@ module expander_tb;
   bit reg_busy;
   int reg_last_cycles;
 
+  // Event totals at the request and at the acknowledge of the last transfer
+  longint reg_request_events [0:1];
+  longint reg_ack_events     [0:1];
+  longint reg_request_cycle;
+  longint reg_ack_cycle;
+  int     reg_request_resets;
+  int     reg_ack_resets;
+
   initial begin
     reg_req         = 1'b0;
     reg_we          = 1'b0;
@@ -714,6 +816,33 @@ module expander_tb;
     end
   end
 
+  // The core clears in one cycle between the request and the acknowledge.
+  // A core reset in between supersedes a clear made before it.
+  function automatic void event_counter_cleared(input int index);
+    event_base_early[index] = reg_request_events[index] > event_reset_total[index] ?
+                              reg_request_events[index] : event_reset_total[index];
+    event_base_late[index]  = reg_ack_events[index];
+    event_base_cycle[index] = reg_ack_cycle;
+  endfunction
+
+  // A read returns at least the events from the latest start of the count
+  // to the request, and at most those from the earliest start to the
+  // acknowledge. Both are equal when nothing happens in either window.
+  function automatic void check_event_value(input int index, input logic [31:0] data, input bit exact,
+                                            input string what);
+    longint low;
+    longint high;
+    low  = reg_request_events[index] - event_base_late[index];
+    high = reg_ack_events[index] - event_base_early[index];
+    if (exact && low != high)
+      fail($sformatf("%s: %0d to %0d events for register %02h, so the streams were not idle for an exact read",
+                     what, low, high, EVENT_ADDRESS[index]));
+    if (longint'(data) < low || longint'(data) > high)
+      fail($sformatf("%s: register %02h reads %0d, expected %0d to %0d (count from cycle %0d, read in cycles %0d to %0d)",
+                     what, EVENT_ADDRESS[index], data, low, high, event_base_cycle[index], reg_request_cycle,
+                     reg_ack_cycle));
+  endfunction
+
   // One four-phase transfer; a cfg_clk-side reset abandons it, as it resets
   // the requester too
   task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
@@ -729,6 +858,9 @@ module expander_tb;
     reg_addr  = address;
     reg_wdata = data;
     reg_req   = 1'b1;
+    reg_request_events = event_total;
+    reg_request_cycle  = event_cycle;
+    reg_request_resets = event_reset_starts;
     cycles = 0;
     forever begin
       @(cfg_sample);
@@ -745,6 +877,11 @@ module expander_tb;
         fatal($sformatf("no acknowledge for the %s of register %02h", write ? "write" : "read", address));
     end
     read_data = reg_rdata;
+    reg_ack_events = event_total;
+    reg_ack_cycle  = event_cycle;
+    reg_ack_resets = event_reset_starts;
+    if (write && (address == REG_OUTPUT_STALLS || address == REG_INPUT_WAITS))
+      event_counter_cleared(address == REG_OUTPUT_STALLS ? EVENT_STALL : EVENT_WAIT);
     @(cfg_drive);
     reg_req   = 1'b0;
     reg_addr  = 8'(random32() >> 24);
@@ -785,12 +922,26 @@ module expander_tb;
       fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
   endtask
 
+  task automatic check_event_counter(input int index, input bit exact, input string what);
+    logic [31:0] data;
+    reg_read(EVENT_ADDRESS[index], data);
+    if (reg_ack_resets != reg_request_resets)
+      fail($sformatf("%s: core reset during the read of register %02h", what, EVENT_ADDRESS[index]));
+    else
+      check_event_value(index, data, exact, what);
+  endtask
+
+  task automatic check_event_counters(input bit exact, input string what);
+    check_event_counter(EVENT_STALL, exact, what);
+    check_event_counter(EVENT_WAIT, exact, what);
+  endtask
+
   function automatic bit register_mapped(input logic [7:0] address);
-    return address <= 8'h04 || (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h15);
+    return address <= 8'h04 || (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h17);
   endfunction
 
   function automatic bit register_clears(input logic [7:0] address);
-    return (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h15);
+    return (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h17);
   endfunction
 
   function automatic logic [31:0] clear_value(input logic [7:0] address);
@@ -969,6 +1120,7 @@ module expander_tb;
         fail($sformatf("%s: counter %02h reads %0d, expected %0d", what, COUNTER_ADDRESS[i], data,
                        expected_counters[i]));
     end
+    check_event_counters(1'b1, what);
   endtask
 
   function automatic void expect_case_counters(input int extra_drops);
@@ -977,8 +1129,10 @@ module expander_tb;
     expected_counters[2] = cnt_mem[2] + 32'(extra_drops);
   endfunction
 
-  // Every counter at its clear value, RECORDS_DROPPED at most drops_allowed
-  task automatic check_cleared(input int drops_allowed, input string what);
+  // Every counter at its clear value, RECORDS_DROPPED at most drops_allowed.
+  // The stream event counters are exact only while the sender is held with
+  // nothing on offer, since a beat taken after the reset can open a record.
+  task automatic check_cleared(input int drops_allowed, input bit sender_held, input string what);
     logic [31:0] data;
     for (int a = 8'h08; a <= 8'h15; a++) begin
       if (register_mapped(8'(a))) begin
@@ -987,6 +1141,7 @@ module expander_tb;
           fail($sformatf("%s: register %02h reads %08h after the reset", what, a, data));
       end
     end
+    check_event_counters(sender_held, what);
   endtask
 
   task automatic final_checks();
@@ -1030,7 +1185,7 @@ module expander_tb;
   // Test: streamed cases
   // ----------------------------------------------------------------------
 
-  task automatic run_case(input string name, input bit backpressure);
+  task automatic run_case(input string name, input bit backpressure, input bit spaced);
     load_case(name);
     set_watchdog(100.0 + in_count * 0.05 + out_count * 0.01);
     initial_reset();
@@ -1056,6 +1211,7 @@ module expander_tb;
         end
       join_none
     end
+    tx_spaced = spaced;
     push_case(0, in_count);
     wait_tx_done(in_count * 200 + 100000);
     wait_compared(out_count * 20 + 100000);
@@ -1192,6 +1348,7 @@ module expander_tb;
       fail($sformatf("workload: %0d vertices in short paths, expected %0d", short_vertices, cnt_mem[7]));
     if (long_vertices == 0 || short_vertices == 0 || arc_points == 0)
       fail("workload lacks a path, arc or short-path phase");
+    check_event_counters(1'b1, "workload");
 
     // Figures
     $display("FIGURE path_cycles_per_kvertex %0d", per_thousand(long_span, long_vertices));
@@ -1233,6 +1390,7 @@ module expander_tb;
     for (int a = 8'h08; a <= 8'h15; a++)
       if (register_mapped(8'(a)))
         reg_expect(8'(a), clear_value(8'(a)), what);
+    check_event_counters(1'b1, what);
   endtask
 
   // Request dropped after held_cycles cfg_clk cycles, before any reg_ack.
@@ -1342,6 +1500,15 @@ module expander_tb;
     wait_idle("long circles");
     reg_expect(REG_STATUS, 32'h0, "STATUS when idle");
 
+    // Clear of each stream event counter while its event holds in every cycle
+    hold_events("clears with events held");
+    for (int index = 0; index < 2; index++) begin
+      reg_write(EVENT_ADDRESS[index], random32());
+      check_event_counter(index, 1'b0, $sformatf("clear of register %02h with events held", EVENT_ADDRESS[index]));
+      check_event_counter(1 - index, 1'b0, $sformatf("clear of register %02h with events held", EVENT_ADDRESS[index]));
+    end
+    release_events("clears with events held");
+
     // Writes to read-only and unmapped registers are ignored, reads change nothing
     reg_write(REG_SCRATCH, 32'h5CA7_C401);
     take_snapshot();
@@ -1355,7 +1522,7 @@ module expander_tb;
         reg_expect(8'(a), 32'h0, "unmapped register after writes");
 
     // Write to clear, one register at a time
-    for (int a = 8'h08; a <= 8'h15; a++) begin
+    for (int a = 8'h08; a <= 8'h17; a++) begin
       if (register_clears(8'(a))) begin
         if (snapshot[a] == clear_value(8'(a)))
           fail($sformatf("register %02h still at its clear value before the clear test", a));
@@ -1515,6 +1682,71 @@ module expander_tb;
     end
   endtask
 
+  // ----------------------------------------------------------------------
+  // Events held in every cycle
+  // ----------------------------------------------------------------------
+
+  // A zero-radius arc waits at the output with m_axis_tready low, and a
+  // clamped path is open after its first beat with nothing more on offer,
+  // so that both counters count in every cycle.
+  logic [129:0] held_beats [$];
+
+  function automatic void offer_events();
+    rx_mode = RX_COLLECT;
+    rx_stall = 1'b1;
+    rx_queue.delete();
+    push_dot(32'd41, 32'd42);
+    push_clamped_path();
+    held_beats.delete();
+    repeat (2)
+      held_beats.push_front(tx_queue.pop_back());
+  endfunction
+
+  task automatic hold_events(input string what);
+    int cycles;
+    if (!tx_done())
+      fatal($sformatf("%s: beats on offer before the events are set up", what));
+    offer_events();
+    cycles = 0;
+    while (!(tx_done() && m_axis_tvalid)) begin
+      @(clk_sample);
+      cycles++;
+      if (cycles > 20000)
+        fatal($sformatf("%s: no word waiting at the output", what));
+    end
+    repeat (random_range(10, 60))
+      @(clk_drive);
+  endtask
+
+  task automatic release_events(input string what);
+    foreach (held_beats[i])
+      tx_queue.push_back(held_beats[i]);
+    rx_stall = 1'b0;
+    expect_dot(32'd41, 32'd42, what);
+    expect_clamped_path(what);
+    wait_idle(what);
+  endtask
+
+  // A read in the first cfg_clk cycle after the reset, first of one counter
+  // and then of the other. The core reset ends both events, so the records
+  // are offered again at once after it.
+  task automatic events_across_reset(input int which);
+    string what;
+    for (int first = 0; first < 2; first++) begin
+      what = $sformatf("%s with events held, register %02h read first", reset_name(which), EVENT_ADDRESS[first]);
+      hold_events(what);
+      if (which == RESET_CORE) begin
+        pulse_core_reset();
+        offer_events();
+      end else begin
+        pulse_cfg_reset();
+      end
+      check_event_counter(first, 1'b0, what);
+      check_event_counter(1 - first, 1'b0, what);
+      release_events(what);
+    end
+  endtask
+
   // ----------------------------------------------------------------------
   // Resets after random traffic
   // ----------------------------------------------------------------------
@@ -1524,7 +1756,9 @@ module expander_tb;
   logic [31:0] scratch_written;
   logic [31:0] scratch_cut;
 
-  // A write cut by a register-port reset may still be performed by the core
+  // A write cut by a register-port reset may still be performed by the core.
+  // A counter read across the start of a core reset may return the count
+  // from before the reset, so such a read is not bounded.
   task automatic random_registers();
     logic [31:0] data;
     logic [31:0] value;
@@ -1546,6 +1780,10 @@ module expander_tb;
           fail($sformatf("ID reads %08h during random traffic", data));
         if (completed && !register_mapped(address) && data !== 32'h0)
           fail($sformatf("unmapped register %02h reads %08h during random traffic", address, data));
+        if (completed && reg_ack_resets == reg_request_resets
+            && (address == REG_OUTPUT_STALLS || address == REG_INPUT_WAITS))
+          check_event_value(address == REG_OUTPUT_STALLS ? EVENT_STALL : EVENT_WAIT, data, 1'b0,
+                            "event counter during random traffic");
       end
     end
     random_registers_running = 1'b0;
@@ -1597,7 +1835,7 @@ module expander_tb;
     reg_expect(REG_ID, ID_VALUE, $sformatf("first access after %s", what));
     if (which == RESET_BOTH)
       reg_expect(REG_SCRATCH, 32'h0, what);
-    check_cleared(left_over ? 1 : 0, what);
+    check_cleared(left_over ? 1 : 0, !left_over, what);
     reg_expect(REG_LATENCY_MIN, ALL_ONES, what);
     push_dot(32'd333, 32'd444);
     expect_dot(32'd333, 32'd444, $sformatf("first record after %s", what));
@@ -1618,6 +1856,7 @@ module expander_tb;
     rx_mode = RX_IGNORE;
     rx_ready_percent = 60;
     tx_gap_percent = 20;
+    tx_spaced = 1'b1;
     random_registers_stop = 1'b0;
     scratch_written = 32'h0;
     scratch_cut = 32'h0;
@@ -1643,6 +1882,8 @@ module expander_tb;
     push_dot(32'd777, 32'd888);
     wait_tx_done(100000);
     wait_idle("cfg_clk reset in random traffic");
+    check_event_counters(1'b1, "cfg_clk reset in random traffic");
+    tx_spaced = 1'b0;
     reg_read(REG_RECORDS_OUT, headers);
     if (headers != 32'(rx_headers) || headers == 32'h0)
       fail($sformatf("RECORDS_OUT reads %0d after a cfg_clk reset, %0d headers received", headers, rx_headers));
@@ -1776,6 +2017,7 @@ module expander_tb;
     initial_reset();
     reg_read(REG_ARC_LANES, arc_lanes);
     reset_after_garbage(RESET_CORE, "core reset after random traffic");
+    events_across_reset(RESET_CORE);
     sweep_resets_in_transfers(RESET_CORE);
     false_arc_after_reset();
     core_reset_mid_traffic();
@@ -1792,7 +2034,8 @@ module expander_tb;
     set_watchdog(1000.0 + in_count * 0.4 + out_count * 0.08);
     initial_reset();
     cfg_reset_after_garbage();
-    for (int a = 8'h08; a <= 8'h15; a++)
+    events_across_reset(RESET_CFG);
+    for (int a = 8'h08; a <= 8'h17; a++)
       if (register_clears(8'(a)))
         reg_write(8'(a), random32());
 
@@ -1919,7 +2162,7 @@ module expander_tb;
     vertices_issued = 1'b0;
     rx_stall = 1'b0;
     reg_expect(REG_ID, ID_VALUE, "first access after core reset in test mode");
-    check_cleared(0, "core reset in test mode");
+    check_cleared(0, 1'b1, "core reset in test mode");
     if (rx_queue.size() != 0)
       fail($sformatf("test mode: %0d words of the record cut by the reset came out", rx_queue.size()));
     push_dot(32'd77, 32'd88);
@@ -2101,12 +2344,12 @@ module expander_tb;
     $display("INFO test %s, seed %0d, clk period %0d ps", test, seed, clk_period_ps);
     case (test)
       "workload":     test_workload();
-      "random_paths": run_case("random_paths", 1'b0);
-      "joins":        run_case("joins", 1'b0);
-      "arcs":         run_case("arcs", 1'b0);
-      "framing":      run_case("framing", 1'b0);
-      "records":      run_case("records", 1'b0);
-      "backpressure": run_case("traffic", 1'b1);
+      "random_paths": run_case("random_paths", 1'b0, 1'b0);
+      "joins":        run_case("joins", 1'b0, 1'b0);
+      "arcs":         run_case("arcs", 1'b0, 1'b0);
+      "framing":      run_case("framing", 1'b1, 1'b1);
+      "records":      run_case("records", 1'b0, 1'b0);
+      "backpressure": run_case("traffic", 1'b1, 1'b0);
       "registers":    test_registers();
       "core_reset":   test_core_reset();
       "cfg_reset":    test_cfg_reset();
diff --git a/tb/run_probes.sh b/tb/run_probes.sh
index 66e6034..72ba886 100755
--- a/tb/run_probes.sh
+++ b/tb/run_probes.sh
@@ -10,7 +10,7 @@ set -euo pipefail
 cd "$(dirname "$0")/.."
 out=build/bench/probes
 runs=("+test=clock_gate" "+test=records" "+test=joins" "+test=random_paths" "+test=workload"
-      "+test=core_reset +seed=5" "+test=test_mode +seed=13")
+      "+test=registers" "+test=core_reset +seed=5" "+test=test_mode +seed=13")
 
 # Build the bench with the probes over the RTL in a folder
 build() {
@@ -114,4 +114,31 @@ if run "$negative/parameter/obj" "$negative/parameter/records.log" +test=records
   status=1
 fi
 
+# One more register on the wait path, so that every wait reaches
+# INPUT_WAITS a cycle late
+rm -rf "$negative/wait"
+mkdir -p "$negative/wait/rtl"
+cp rtl/*.sv "$negative/wait/rtl/"
+python3 - "$negative/wait/rtl/reg_block.sv" <<'EOF_PATCH'
+import sys
+path = sys.argv[1]
+text = open(path).read()
+old = "event_input_wait      <= ev_input_wait;"
+assert text.count(old) == 1, old
+text = text.replace(old, "event_input_wait      <= input_wait_late;")
+anchor = "  logic       event_input_wait;\n"
+assert text.count(anchor) == 1, anchor
+text = text.replace(anchor, anchor + """  logic       input_wait_late;
+
+  always_ff @(posedge clk)
+    input_wait_late <= !rst && ev_input_wait;
+""")
+open(path, "w").write(text)
+EOF_PATCH
+build "$negative/wait/rtl" "$negative/wait/obj"
+if run "$negative/wait/obj" "$negative/wait/registers.log" +test=registers; then
+  echo "negative case wait: probe did not fire"
+  status=1
+fi
+
 exit "$status"
