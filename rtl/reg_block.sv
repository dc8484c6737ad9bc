// ----------------------------------------------------------------------
// reg_block.sv: register file, counters and register port
// ----------------------------------------------------------------------

module reg_block #(
  parameter int ARC_LANES      = 1,
  parameter int VERTEX_LATENCY = 46
) (
  // Core domain
  input  logic        clk,
  input  logic        rst,

  // Register port domain; cfg_core_rst is the core reset seen at cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_core_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Events
  input  logic        ev_record_in,
  input  logic        ev_record_out,
  input  logic        ev_record_dropped,
  input  logic [1:0]  ev_record_rejected,
  input  logic [4:0]  ev_clamped,
  input  logic        ev_vertex,
  input  logic [1:0]  ev_arc_points,
  input  logic        ev_latency_valid,
  input  logic [7:0]  ev_latency,
  input  logic        ev_output_stall,
  input  logic        ev_input_wait,

  // Status
  input  logic        status_records,
  input  logic        status_arc_busy
);

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_STATUS           = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH          = 8'h02;
  localparam logic [7:0] ADDR_VERTEX_LATENCY   = 8'h03;
  localparam logic [7:0] ADDR_ARC_LANES        = 8'h04;
  localparam logic [7:0] ADDR_RECORDS_IN       = 8'h08;
  localparam logic [7:0] ADDR_RECORDS_OUT      = 8'h09;
  localparam logic [7:0] ADDR_RECORDS_DROPPED  = 8'h0A;
  localparam logic [7:0] ADDR_RECORDS_REJECTED = 8'h0B;
  localparam logic [7:0] ADDR_POINTS_CLAMPED   = 8'h0C;
  localparam logic [7:0] ADDR_PATH_VERTICES    = 8'h10;
  localparam logic [7:0] ADDR_PATH_ISSUE_SPAN  = 8'h11;
  localparam logic [7:0] ADDR_ARC_POINTS       = 8'h12;
  localparam logic [7:0] ADDR_ARC_ISSUE_SPAN   = 8'h13;
  localparam logic [7:0] ADDR_LATENCY_MIN      = 8'h14;
  localparam logic [7:0] ADDR_LATENCY_MAX      = 8'h15;
  localparam logic [7:0] ADDR_OUTPUT_STALLS    = 8'h16;
  localparam logic [7:0] ADDR_INPUT_WAITS      = 8'h17;

  localparam logic [31:0] BLOCK_ID = 32'h5045_0002;

  // ====================================================================
  // Register port side (cfg_clk)
  // ====================================================================

  // Port capture
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge cfg_clk) begin
    port_req   <= reg_req;
    port_we    <= reg_we;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // Command held for the core while cfg_req is high
  logic        cfg_req;
  logic        cfg_abandoned;
  logic        cfg_ack;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        core_ack;
  logic        ack_seen;
  logic [31:0] read_hold;
  logic        cfg_side_rst;

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // The request state is cleared while either domain is in reset. A
  // request dropped before the core answered is finished without reg_ack,
  // so that a later request never takes the answer of an earlier one.
  assign cfg_side_rst = cfg_rst || cfg_core_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_side_rst) begin
      cfg_req       <= 1'b0;
      cfg_abandoned <= 1'b0;
      cfg_ack       <= 1'b0;
    end else if (cfg_req) begin
      if (ack_seen) begin
        cfg_req       <= 1'b0;
        cfg_abandoned <= 1'b0;
        cfg_ack       <= port_req && !cfg_abandoned;
      end else if (!port_req) begin
        cfg_abandoned <= 1'b1;
      end
    end else if (cfg_ack) begin
      if (!port_req) begin
        cfg_ack <= 1'b0;
      end
    end else if (port_req && !ack_seen) begin
      cfg_req <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_req && !cfg_ack) begin
      command_we    <= port_we;
      command_addr  <= port_addr;
      command_wdata <= port_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_req && ack_seen) begin
      reg_rdata <= read_hold;
    end
  end

  // cfg_ack is decided from the copy of reg_req one edge older than
  // port_req, so a request sampled low at the edge that sets cfg_ack is
  // masked here and never acknowledged. The reset gates reg_ack so that
  // it is low from the cycle in which a synchronized reset asserts, one
  // cycle before cfg_ack clears.
  assign reg_ack = cfg_ack && port_req && !cfg_side_rst;

  // ====================================================================
  // Core side access
  // ====================================================================

  logic        req_seen;
  logic        access_pending;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  // The command is copied into core registers on the synchronized request,
  // and the access is made from the copy one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      core_ack       <= 1'b0;
    end else begin
      access_pending <= req_seen && !core_ack && !access_pending;
      if (access_pending) begin
        core_ack <= 1'b1;
      end else if (!req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_seen && !core_ack && !access_pending) begin
      access_we    <= command_we;
      access_addr  <= command_addr;
      access_wdata <= command_wdata;
    end
  end

  assign access_write = access_pending && access_we;

  function automatic logic clear_of(input logic write, input logic [7:0] addr, input logic [7:0] target);
    return write && (addr == target);
  endfunction

  // ====================================================================
  // Events, counters and status
  // ====================================================================

  logic       event_record_in;
  logic       event_record_out;
  logic       event_record_dropped;
  logic [1:0] event_record_rejected;
  logic [4:0] event_clamped;
  logic       event_vertex;
  logic [1:0] event_arc_points;
  logic       event_latency_valid;
  logic [7:0] event_latency;
  logic       event_output_stall;
  logic       event_input_wait;
  logic       status_records_q;
  logic       status_arc_busy_q;

  // Registered at the block edge, because the sources are spread over the
  // die. Every event is delayed alike, so spans are unchanged.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_record_in       <= 1'b0;
      event_record_out      <= 1'b0;
      event_record_dropped  <= 1'b0;
      event_record_rejected <= 2'd0;
      event_clamped         <= 5'd0;
      event_vertex          <= 1'b0;
      event_arc_points      <= 2'd0;
      event_latency_valid   <= 1'b0;
      event_output_stall    <= 1'b0;
      event_input_wait      <= 1'b0;
      status_records_q      <= 1'b0;
      status_arc_busy_q     <= 1'b0;
    end else begin
      event_record_in       <= ev_record_in;
      event_record_out      <= ev_record_out;
      event_record_dropped  <= ev_record_dropped;
      event_record_rejected <= ev_record_rejected;
      event_clamped         <= ev_clamped;
      event_vertex          <= ev_vertex;
      event_arc_points      <= ev_arc_points;
      event_latency_valid   <= ev_latency_valid;
      event_output_stall    <= ev_output_stall;
      event_input_wait      <= ev_input_wait;
      status_records_q      <= status_records;
      status_arc_busy_q     <= status_arc_busy;
    end
  end

  always_ff @(posedge clk) begin
    event_latency <= ev_latency;
  end

  // A clearing write wins over an event in the same cycle
  logic [31:0] scratch;
  logic [31:0] records_in;
  logic [31:0] records_out;
  logic [31:0] records_dropped;
  logic [31:0] records_rejected;
  logic [31:0] points_clamped;
  logic [31:0] path_vertices;
  logic [31:0] arc_points;
  logic [31:0] output_stalls;
  logic [31:0] input_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch          <= 32'd0;
      records_in       <= 32'd0;
      records_out      <= 32'd0;
      records_dropped  <= 32'd0;
      records_rejected <= 32'd0;
      points_clamped   <= 32'd0;
      path_vertices    <= 32'd0;
      arc_points       <= 32'd0;
      output_stalls    <= 32'd0;
      input_waits      <= 32'd0;
    end else begin
      if (clear_of(access_write, access_addr, ADDR_SCRATCH)) begin
        scratch <= access_wdata;
      end

      if (clear_of(access_write, access_addr, ADDR_RECORDS_IN)) begin
        records_in <= 32'd0;
      end else begin
        records_in <= records_in + {31'd0, event_record_in};
      end

      if (clear_of(access_write, access_addr, ADDR_RECORDS_OUT)) begin
        records_out <= 32'd0;
      end else begin
        records_out <= records_out + {31'd0, event_record_out};
      end

      if (clear_of(access_write, access_addr, ADDR_RECORDS_DROPPED)) begin
        records_dropped <= 32'd0;
      end else begin
        records_dropped <= records_dropped + {31'd0, event_record_dropped};
      end

      if (clear_of(access_write, access_addr, ADDR_RECORDS_REJECTED)) begin
        records_rejected <= 32'd0;
      end else begin
        records_rejected <= records_rejected + {30'd0, event_record_rejected};
      end

      if (clear_of(access_write, access_addr, ADDR_POINTS_CLAMPED)) begin
        points_clamped <= 32'd0;
      end else begin
        points_clamped <= points_clamped + {27'd0, event_clamped};
      end

      if (clear_of(access_write, access_addr, ADDR_PATH_VERTICES)) begin
        path_vertices <= 32'd0;
      end else begin
        path_vertices <= path_vertices + {31'd0, event_vertex};
      end

      if (clear_of(access_write, access_addr, ADDR_ARC_POINTS)) begin
        arc_points <= 32'd0;
      end else begin
        arc_points <= arc_points + {30'd0, event_arc_points};
      end

      if (clear_of(access_write, access_addr, ADDR_OUTPUT_STALLS)) begin
        output_stalls <= 32'd0;
      end else begin
        output_stalls <= output_stalls + {31'd0, event_output_stall};
      end

      if (clear_of(access_write, access_addr, ADDR_INPUT_WAITS)) begin
        input_waits <= 32'd0;
      end else begin
        input_waits <= input_waits + {31'd0, event_input_wait};
      end
    end
  end

  // Issue spans: elapsed cycles since the first issue after a clear,
  // copied into the span register at every later issue
  logic        path_seen;
  logic [31:0] path_elapsed;
  logic [31:0] path_span;
  logic        arc_seen;
  logic [31:0] arc_elapsed;
  logic [31:0] arc_span;
  logic        arc_issue;

  assign arc_issue = (event_arc_points != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || clear_of(access_write, access_addr, ADDR_PATH_ISSUE_SPAN)) begin
      path_seen    <= 1'b0;
      path_elapsed <= 32'd0;
      path_span    <= 32'd0;
    end else begin
      if (event_vertex) begin
        path_seen <= 1'b1;
      end
      if (path_seen || event_vertex) begin
        path_elapsed <= path_elapsed + 32'd1;
      end
      if (path_seen && event_vertex) begin
        path_span <= path_elapsed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_of(access_write, access_addr, ADDR_ARC_ISSUE_SPAN)) begin
      arc_seen    <= 1'b0;
      arc_elapsed <= 32'd0;
      arc_span    <= 32'd0;
    end else begin
      if (arc_issue) begin
        arc_seen <= 1'b1;
      end
      if (arc_seen || arc_issue) begin
        arc_elapsed <= arc_elapsed + 32'd1;
      end
      if (arc_seen && arc_issue) begin
        arc_span <= arc_elapsed;
      end
    end
  end

  // Vertex latency extremes; an empty minimum reads as all ones
  logic       latency_min_empty;
  logic [7:0] latency_min;
  logic [7:0] latency_max;

  always_ff @(posedge clk) begin
    if (rst || clear_of(access_write, access_addr, ADDR_LATENCY_MIN)) begin
      latency_min_empty <= 1'b1;
      latency_min       <= 8'hFF;
    end else if (event_latency_valid && (latency_min_empty || (event_latency < latency_min))) begin
      latency_min_empty <= 1'b0;
      latency_min       <= event_latency;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_of(access_write, access_addr, ADDR_LATENCY_MAX)) begin
      latency_max <= 8'd0;
    end else if (event_latency_valid && (event_latency > latency_max)) begin
      latency_max <= event_latency;
    end
  end

  // ====================================================================
  // Read multiplexer and holding register
  // ====================================================================

  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_STATUS:           read_value = {30'd0, status_arc_busy_q, status_records_q};
      ADDR_SCRATCH:          read_value = scratch;
      ADDR_VERTEX_LATENCY:   read_value = 32'(VERTEX_LATENCY);
      ADDR_ARC_LANES:        read_value = 32'(ARC_LANES);
      ADDR_RECORDS_IN:       read_value = records_in;
      ADDR_RECORDS_OUT:      read_value = records_out;
      ADDR_RECORDS_DROPPED:  read_value = records_dropped;
      ADDR_RECORDS_REJECTED: read_value = records_rejected;
      ADDR_POINTS_CLAMPED:   read_value = points_clamped;
      ADDR_PATH_VERTICES:    read_value = path_vertices;
      ADDR_PATH_ISSUE_SPAN:  read_value = path_span;
      ADDR_ARC_POINTS:       read_value = arc_points;
      ADDR_ARC_ISSUE_SPAN:   read_value = arc_span;
      ADDR_LATENCY_MIN:      read_value = latency_min_empty ? 32'hFFFF_FFFF : {24'd0, latency_min};
      ADDR_LATENCY_MAX:      read_value = {24'd0, latency_max};
      ADDR_OUTPUT_STALLS:    read_value = output_stalls;
      ADDR_INPUT_WAITS:      read_value = input_waits;
      default:               read_value = 32'd0;
    endcase
  end

  // No reset, so that a core reset after the access leaves the answer
  // intact for the register port
  always_ff @(posedge clk) begin
    if (access_pending) begin
      read_hold <= read_value;
    end
  end

endmodule
