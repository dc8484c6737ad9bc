// ----------------------------------------------------------------------
// expander_tb.sv: self-checking top-level testbench of the expander
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module expander_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  // Specified vertex latency in clk cycles, 0 while the specification leaves it open
  localparam int VERTEX_LATENCY_SPEC  = 48;
  localparam int VERTEX_LATENCY_LIMIT = 48;

  localparam int MAX_BEATS = 1 << 18;

  // Times in ps
  localparam int CFG_PERIOD_PS = 5000;
  localparam int CFG_PHASE_PS  = 1300;
  localparam int CFG_DRIVE_PS  = 2250;
  localparam int CFG_SAMPLE_PS = 4500;
  localparam int RESET_MIN_PS  = 20000;

  localparam int RESET_MIN_CYCLES = 24;
  localparam int REG_TIMEOUT      = 400;

  localparam logic [31:0] ID_VALUE  = 32'h5045_0002;
  localparam logic [31:0] ALL_ONES  = 32'hFFFF_FFFF;
  localparam logic [15:0] TYPE_PATH = 16'hC501;
  localparam logic [15:0] TYPE_ARC  = 16'hC502;
  localparam logic [15:0] OUT_PATH  = 16'hD501;
  localparam logic [15:0] OUT_ARC   = 16'hD502;

  // Binary32 values
  localparam logic [31:0] F_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_ONE  = 32'h3F80_0000;
  localparam logic [31:0] F_TWO  = 32'h4000_0000;
  localparam logic [31:0] F_HUNDRED = 32'h42C8_0000;

  // Register indices
  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_STATUS           = 8'h01;
  localparam logic [7:0] REG_SCRATCH          = 8'h02;
  localparam logic [7:0] REG_VERTEX_LATENCY   = 8'h03;
  localparam logic [7:0] REG_ARC_LANES        = 8'h04;
  localparam logic [7:0] REG_RECORDS_IN       = 8'h08;
  localparam logic [7:0] REG_RECORDS_OUT      = 8'h09;
  localparam logic [7:0] REG_RECORDS_DROPPED  = 8'h0A;
  localparam logic [7:0] REG_RECORDS_REJECTED = 8'h0B;
  localparam logic [7:0] REG_POINTS_CLAMPED   = 8'h0C;
  localparam logic [7:0] REG_PATH_VERTICES    = 8'h10;
  localparam logic [7:0] REG_PATH_ISSUE_SPAN  = 8'h11;
  localparam logic [7:0] REG_ARC_POINTS       = 8'h12;
  localparam logic [7:0] REG_ARC_ISSUE_SPAN   = 8'h13;
  localparam logic [7:0] REG_LATENCY_MIN      = 8'h14;
  localparam logic [7:0] REG_LATENCY_MAX      = 8'h15;
  localparam logic [7:0] REG_OUTPUT_STALLS    = 8'h16;
  localparam logic [7:0] REG_INPUT_WAITS      = 8'h17;

  // Counters in the order of the vector count files
  localparam logic [7:0] COUNTER_ADDRESS [0:6] = '{REG_RECORDS_IN, REG_RECORDS_OUT, REG_RECORDS_DROPPED,
                                                   REG_RECORDS_REJECTED, REG_POINTS_CLAMPED, REG_PATH_VERTICES,
                                                   REG_ARC_POINTS};

  // Stream event counters
  localparam int EVENT_STALL = 0;
  localparam int EVENT_WAIT  = 1;
  localparam logic [7:0] EVENT_ADDRESS [0:1] = '{REG_OUTPUT_STALLS, REG_INPUT_WAITS};

  // Record classes of the workload phases
  localparam int KIND_LONG       = 0;
  localparam int KIND_ARC        = 1;
  localparam int KIND_SHORT      = 2;
  localparam int KIND_SHORT_ARC  = 3;
  localparam int KIND_MIXED      = 4;
  localparam int KIND_MIXED_KIND = 5;
  localparam int KIND_OTHER      = 6;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  // ----------------------------------------------------------------------
  // Clocks, drive and sample points
  // ----------------------------------------------------------------------

  // Inputs change at the drive point and outputs are read at the sample
  // point, both well away from the edges of their clock.
  real    clk_period_ns;
  int     clk_period_ps;
  int     clk_drive_ps;
  int     clk_sample_ps;
  longint clk_cycles;
  event   clk_drive;
  event   clk_sample;
  event   cfg_drive;
  event   cfg_sample;

  initial begin
    clk = 1'b0;
    clk_cycles = 0;
    clk_period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = int'(clk_period_ns * 1000.0);
    clk_drive_ps  = clk_period_ps * 2 / 5;
    clk_sample_ps = clk_period_ps * 17 / 20;
    forever begin
      #((clk_period_ps - clk_period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycles++;
    #(clk_drive_ps / 1000.0);
    ->clk_drive;
    #((clk_sample_ps - clk_drive_ps) / 1000.0);
    ->clk_sample;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_PS / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_PS / 2000.0);
    end
  end

  always @(posedge cfg_clk) begin
    #(CFG_DRIVE_PS / 1000.0);
    ->cfg_drive;
    #((CFG_SAMPLE_PS - CFG_DRIVE_PS) / 1000.0);
    ->cfg_sample;
  end

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // Own generator, so that a seed gives the same run on every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Errors and watchdog
  // ----------------------------------------------------------------------

  int  error_count;
  real watchdog_ns;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    watchdog_ns = 200000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fatal($sformatf("watchdog time-out at %0.0f ns", watchdog_ns));
    end
  end

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  // Lines are {2'b00, tuser, tlast, tdata}; unread entries keep 2'b11 on top
  logic [131:0] in_mem  [0:MAX_BEATS-1];
  logic [131:0] out_mem [0:MAX_BEATS-1];
  logic [31:0]  cnt_mem [0:7];
  int           in_count;
  int           out_count;

  task automatic read_hex(input string path, output int lines, input bit output_side);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(fd);
    lines = 0;
    if (output_side) begin
      foreach (out_mem[i])
        out_mem[i] = {2'b11, 130'h0};
      $readmemh(path, out_mem);
      while (lines < MAX_BEATS && out_mem[lines][131:130] == 2'b00)
        lines++;
    end else begin
      foreach (in_mem[i])
        in_mem[i] = {2'b11, 130'h0};
      $readmemh(path, in_mem);
      while (lines < MAX_BEATS && in_mem[lines][131:130] == 2'b00)
        lines++;
    end
    if (lines == MAX_BEATS)
      fatal($sformatf("%s holds more than %0d lines", path, MAX_BEATS));
  endtask

  task automatic load_case(input string name);
    string path;
    int fd;
    read_hex({"tests/cases/", name, ".in.hex"}, in_count, 1'b0);
    read_hex({"tests/cases/", name, ".out.hex"}, out_count, 1'b1);
    path = {"tests/cases/", name, ".cnt.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(fd);
    foreach (cnt_mem[i])
      cnt_mem[i] = 32'h0;
    $readmemh(path, cnt_mem);
    $display("INFO case %s: %0d input beats, %0d output words, %0d records in, %0d out",
             name, in_count, out_count, cnt_mem[0], cnt_mem[1]);
  endtask

  // ----------------------------------------------------------------------
  // Input stream sender
  // ----------------------------------------------------------------------

  // Beats are {tuser, tlast, tdata}. A beat on offer stays on offer until it
  // is taken, also through a core reset, as a sender that is not reset would.
  // With tx_spaced set every taken beat is followed by at least one cycle
  // with nothing on offer, so that a wait shows the record state after each
  // beat.
  logic [129:0] tx_queue [$];
  int           tx_gap_percent;
  bit           tx_spaced;
  bit           tx_hold;
  bit           tx_taken;
  int           tx_accepted;

  initial begin
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    tx_gap_percent = 0;
    tx_spaced      = 1'b0;
    tx_hold        = 1'b0;
    tx_taken       = 1'b0;
    tx_accepted    = 0;
    forever begin
      bit rest;
      @(clk_drive);
      if (!s_axis_tvalid || tx_taken) begin
        rest = tx_spaced && tx_taken;
        tx_taken = 1'b0;
        if (tx_queue.size() > 0 && !tx_hold && !rest && !chance(tx_gap_percent)) begin
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} = tx_queue[0];
          s_axis_tvalid = 1'b1;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = {random32(), random32(), random32(), random32()};
          s_axis_tuser  = random_state[3];
          s_axis_tlast  = random_state[7];
        end
      end
      @(clk_sample);
      if (s_axis_tvalid && s_axis_tready) begin
        void'(tx_queue.pop_front());
        tx_accepted++;
        tx_taken = 1'b1;
      end
    end
  end

  function automatic bit tx_done();
    return tx_queue.size() == 0 && (!s_axis_tvalid || tx_taken);
  endfunction

  // Beats left in the record of the beat on offer, which must not be a header
  function automatic int tx_record_left();
    int left;
    if (tx_queue.size() == 0 || tx_queue[0][129])
      return 0;
    left = 1;
    while (left < tx_queue.size() && !tx_queue[left][129])
      left++;
    return left;
  endfunction

  function automatic void push_case(input int first, input int last);
    for (int i = first; i < last; i++)
      tx_queue.push_back(in_mem[i][129:0]);
  endfunction

  task automatic wait_tx_done(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!tx_done()) begin
      @(clk_sample);
      cycles++;
      if (cycles > limit_cycles)
        fatal($sformatf("input stream stuck with %0d beats left, %0d accepted", tx_queue.size(), tx_accepted));
    end
  endtask

  // ----------------------------------------------------------------------
  // Output stream receiver and protocol monitor
  // ----------------------------------------------------------------------

  typedef enum int {RX_IGNORE, RX_COMPARE, RX_COLLECT} rx_mode_type;

  rx_mode_type  rx_mode;
  int           rx_ready_percent;
  bit           rx_stall;
  int           rx_words;
  int           rx_records;
  int           rx_headers;
  int           rx_mismatches;
  int           exp_index;
  int           exp_copies_left;
  logic [31:0]  exp_sequence_offset;
  bit           rx_in_record;
  int           rx_words_left;
  logic [31:0]  rx_point_count;
  logic [31:0]  rx_expected_sequence;
  logic [129:0] rx_queue [$];
  logic [129:0] record_words [$];

  function automatic void receive_word(input logic [129:0] word);
    logic [129:0] expected;
    logic tuser;
    logic tlast;
    tuser = word[129];
    tlast = word[128];
    rx_words++;

    // Framing and header fields
    if (tuser) begin
      if (rx_in_record)
        fail($sformatf("output header with %0d words of the previous record missing", rx_words_left));
      if (word[15:0] != OUT_PATH && word[15:0] != OUT_ARC)
        fail($sformatf("output header type %04h", word[15:0]));
      if (word[31:16] != 16'h0 || word[127:96] != 32'h0)
        fail($sformatf("output header reserved bits set: %032h", word[127:0]));
      if (word[63:32] == 32'h0)
        fail("output header with a point count of 0");
      if (word[95:64] != rx_expected_sequence)
        fail($sformatf("output sequence number %0d, expected %0d", word[95:64], rx_expected_sequence));
      if (tlast)
        fail("m_axis_tlast set on a header word");
      rx_expected_sequence = word[95:64] + 32'd1;
      rx_headers++;
      rx_point_count = word[63:32];
      rx_words_left = int'((word[63:32] + 32'd1) >> 1);
      rx_in_record = (rx_words_left > 0);
    end else if (!rx_in_record) begin
      fail($sformatf("output word outside a record (tlast %0b)", tlast));
    end else begin
      rx_words_left--;
      if (tlast != (rx_words_left == 0))
        fail($sformatf("m_axis_tlast %0b with %0d words of the record left", tlast, rx_words_left));
      if (rx_words_left == 0 && rx_point_count[0] && word[127:64] != 64'h0)
        fail("upper half of the last word of an odd record is not zero");
      if (tlast || rx_words_left == 0) begin
        rx_in_record = 1'b0;
        rx_records++;
      end
    end

    // Expected words
    case (rx_mode)
      RX_COMPARE: begin
        if (exp_index >= out_count && exp_copies_left > 0) begin
          exp_index = 0;
          exp_copies_left--;
          exp_sequence_offset += cnt_mem[1];
        end
        if (exp_index >= out_count) begin
          fail($sformatf("extra output word %0d: %0b %0b %032h", exp_index, tuser, tlast, word[127:0]));
        end else begin
          expected = out_mem[exp_index][129:0];
          if (expected[129])
            expected[95:64] = expected[95:64] + exp_sequence_offset;
          if (word !== expected) begin
            rx_mismatches++;
            if (rx_mismatches <= 12)
              fail($sformatf("output word %0d: got %0b %0b %032h, expected %0b %0b %032h", exp_index,
                             tuser, tlast, word[127:0], expected[129], expected[128], expected[127:0]));
            else
              error_count++;
          end
        end
        exp_index++;
      end
      RX_COLLECT: rx_queue.push_back(word);
      default: ;
    endcase
  endfunction

  initial begin
    m_axis_tready        = 1'b0;
    rx_mode              = RX_IGNORE;
    rx_ready_percent     = 100;
    rx_stall             = 1'b0;
    rx_words             = 0;
    rx_records           = 0;
    rx_headers           = 0;
    rx_mismatches        = 0;
    exp_index            = 0;
    exp_copies_left      = 0;
    exp_sequence_offset  = 32'h0;
    rx_in_record         = 1'b0;
    rx_words_left        = 0;
    rx_point_count       = 32'h0;
    rx_expected_sequence = 32'h0;
    forever begin
      @(clk_drive);
      m_axis_tready = !rx_stall && chance(rx_ready_percent);
      @(clk_sample);
      if (reset_checks && m_axis_tvalid && m_axis_tready)
        receive_word({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
  end

  // Waits for one whole record in the collect queue
  task automatic collect_record(input int limit_cycles);
    logic [129:0] word;
    int cycles;
    record_words.delete();
    cycles = 0;
    forever begin
      while (rx_queue.size() > 0) begin
        word = rx_queue.pop_front();
        if (record_words.size() == 0 && !word[129]) begin
          fail("collected word does not start a record");
        end else begin
          record_words.push_back(word);
          if (word[128])
            return;
        end
      end
      @(clk_sample);
      cycles++;
      if (cycles > limit_cycles)
        fatal($sformatf("no whole output record after %0d cycles", limit_cycles));
    end
  endtask

  task automatic wait_compared(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (exp_index < out_count || exp_copies_left > 0) begin
      @(clk_sample);
      cycles++;
      if (cycles > limit_cycles)
        fatal($sformatf("output stopped at word %0d of %0d", exp_index, out_count));
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset monitors
  // ----------------------------------------------------------------------

  // The design sees each reset pin two edges of its own clock later. The core
  // reset reaches the cfg_clk side through one more synchronizer, which may
  // follow either the pin or the core's own synchronized reset.
  bit         reset_checks;
  logic [2:0] core_sync_model;
  logic [1:0] cfg_sync_model;
  realtime    core_fall_time;
  int         core_cfg_edges;
  int         core_cfg_pin_edges;
  int         core_quiet_samples;
  bit         hold_pending;
  logic [129:0] hold_word;
  bit         previous_ack;

  initial begin
    reset_checks       = 1'b0;
    core_sync_model    = 3'b000;
    cfg_sync_model     = 2'b00;
    core_fall_time     = 0.0;
    core_cfg_edges     = 0;
    core_cfg_pin_edges = 0;
    core_quiet_samples = 0;
    hold_pending       = 1'b0;
    hold_word          = '0;
    previous_ack       = 1'b0;
    #25;
    reset_checks = 1'b1;
  end

  always @(posedge clk)
    core_sync_model = {core_sync_model[1:0], rst_n};

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge cfg_clk) begin
    cfg_sync_model = {cfg_sync_model[0], cfg_rst_n};
    if (rst_n) begin
      core_cfg_edges = 0;
      core_cfg_pin_edges = 0;
    end else begin
      if ($realtime > core_fall_time + 2.0 * clk_period_ns + 0.001 && core_cfg_edges < 1000)
        core_cfg_edges++;
      if (core_cfg_pin_edges < 1000)
        core_cfg_pin_edges++;
    end
  end

  // In test mode the pins replace the synchronizers, so a reset acts from
  // the first edge after its pin falls until the pin rises.
  function automatic bit core_in_reset();
    if (test_mode)
      return !core_sync_model[0] && !rst_n;
    return !core_sync_model[1];
  endfunction

  // s_axis_tready comes from a register that the reset clears at the end of
  // its first cycle, and stays low in the first cycle after the reset.
  function automatic bit core_ready_low();
    if (test_mode)
      return !core_sync_model[0];
    return !core_sync_model[2];
  endfunction

  function automatic bit cfg_side_in_reset();
    if (test_mode)
      return (!cfg_sync_model[0] && !cfg_rst_n) || (!rst_n && core_cfg_pin_edges >= 1);
    return !cfg_sync_model[1] || (!rst_n && core_cfg_edges >= 2);
  endfunction

  // Stream ports in core reset, and output words held while stalled
  always @(clk_sample) begin
    if (reset_checks && core_ready_low() && s_axis_tready)
      fail("s_axis_tready high after the first cycle of a core reset");
    if (reset_checks && core_in_reset() && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
    if (!rst_n || core_in_reset())
      core_quiet_samples = 0;
    else if (core_quiet_samples < 1000)
      core_quiet_samples++;
    if (reset_checks && hold_pending && core_quiet_samples > 4) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped before the word was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != hold_word)
        fail("output word changed while m_axis_tready was low");
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // Register port in reset, and the four-phase order of reg_ack. A rise
  // is judged by the request that its own edge sampled, because the
  // requester may drop reg_req in the cycle in which reg_ack rises.
  logic req_at_edge;

  always @(posedge cfg_clk)
    req_at_edge = reg_req;

  always @(cfg_sample) begin
    if (reset_checks) begin
      if (cfg_side_in_reset() && reg_ack)
        fail("reg_ack high while a domain is in reset");
      if (reg_ack && !previous_ack && !req_at_edge && cfg_rst_n)
        fail("reg_ack rose at an edge that sampled reg_req low");
      if (!reg_ack && previous_ack && reg_req && rst_n && cfg_rst_n && !cfg_side_in_reset())
        fail("reg_ack fell while reg_req was still high");
    end
    previous_ack = reg_ack;
  end

  // ----------------------------------------------------------------------
  // Output stalls and input waits
  // ----------------------------------------------------------------------

  // The ports of each clk cycle are taken at its sample point and counted
  // at the edge that ends it, where the core reset of that edge is known.
  // A cycle whose ending edge resets the core counts no event and ends any
  // open record, so the beat of the reset's first cycle starts none.
  logic [5:0] event_ports;
  logic [2:0] event_rst_history;
  bit         event_in_reset;
  bit         event_record_open;
  longint     event_cycle;
  int         event_reset_starts;

  // Totals since power-up. A count starts at a clear or a reset, and the
  // two bases are the totals at the earliest and at the latest cycle at
  // which it can have started.
  longint event_total       [0:1];
  longint event_reset_total [0:1];
  longint event_base_early  [0:1];
  longint event_base_late   [0:1];
  longint event_base_cycle  [0:1];

  initial begin
    event_ports        = '0;
    event_rst_history  = '0;
    event_in_reset     = 1'b1;
    event_record_open  = 1'b0;
    event_cycle        = 0;
    event_reset_starts = 0;
    foreach (event_total[i]) begin
      event_total[i]       = 0;
      event_reset_total[i] = 0;
      event_base_early[i]  = 0;
      event_base_late[i]   = 0;
      event_base_cycle[i]  = 0;
    end
  end

  always @(clk_sample)
    event_ports = {m_axis_tvalid, m_axis_tready, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast};

  always @(posedge clk) begin
    logic out_valid;
    logic out_ready;
    logic in_valid;
    logic in_ready;
    logic in_user;
    logic in_last;
    bit   reset_edge;
    {out_valid, out_ready, in_valid, in_ready, in_user, in_last} = event_ports;
    event_rst_history = {event_rst_history[1:0], rst_n};
    reset_edge = test_mode ? !event_rst_history[0] : !event_rst_history[2];
    event_cycle++;
    if (reset_edge) begin
      if (!event_in_reset)
        event_reset_starts++;
      event_record_open = 1'b0;
      foreach (event_total[i]) begin
        event_reset_total[i] = event_total[i];
        event_base_early[i]  = event_total[i];
        event_base_late[i]   = event_total[i];
        event_base_cycle[i]  = event_cycle;
      end
    end else begin
      if (out_valid && !out_ready)
        event_total[EVENT_STALL]++;
      if (event_record_open && in_ready && !in_valid)
        event_total[EVENT_WAIT]++;
      if (in_valid && in_ready) begin
        if (in_user)
          event_record_open = !in_last;
        else if (in_last)
          event_record_open = 1'b0;
      end
    end
    event_in_reset = reset_edge;
  end

  // ----------------------------------------------------------------------
  // Reset pulses
  // ----------------------------------------------------------------------

  // Minimum core reset, with its release kept away from a clk edge
  function automatic int core_reset_length_ps();
    int length;
    int phase;
    length = RESET_MIN_PS;
    if (RESET_MIN_CYCLES * clk_period_ps > length)
      length = RESET_MIN_CYCLES * clk_period_ps;
    phase = (clk_drive_ps + length) % clk_period_ps;
    if (phase < clk_period_ps / 8 || phase > clk_period_ps - clk_period_ps / 8)
      length += clk_period_ps / 4;
    return length;
  endfunction

  // The output record that a core reset cuts is never finished, and the
  // sequence numbers start again from 0.
  function automatic void receiver_after_core_reset();
    rx_in_record = 1'b0;
    rx_words_left = 0;
    rx_expected_sequence = 32'h0;
    rx_headers = 0;
  endfunction

  bit vertices_issued;

  task automatic pulse_core_reset();
    @(clk_drive);
    rst_n = 1'b0;
    #(core_reset_length_ps() / 1000.0);
    rst_n = 1'b1;
    receiver_after_core_reset();
    vertices_issued = 1'b0;
  endtask

  task automatic pulse_cfg_reset();
    @(cfg_drive);
    cfg_rst_n = 1'b0;
    #(RESET_MIN_PS / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    @(clk_drive);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(core_reset_length_ps() / 1000.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    receiver_after_core_reset();
    vertices_issued = 1'b0;
  endtask

  task automatic initial_reset();
    #40;
    @(cfg_drive);
    cfg_rst_n = 1'b1;
    @(clk_drive);
    rst_n = 1'b1;
    receiver_after_core_reset();
  endtask

  // ----------------------------------------------------------------------
  // Register port requester
  // ----------------------------------------------------------------------

  // Between transfers the address, data and write enable carry noise that
  // changes at the end of the input budget, 2.25 ns after a cfg_clk edge.
  bit reg_busy;
  int reg_last_cycles;
  int reg_ack_edge;

  // Event totals at the request and at the acknowledge of the last transfer
  longint reg_request_events [0:1];
  longint reg_ack_events     [0:1];
  longint reg_request_cycle;
  longint reg_ack_cycle;
  int     reg_request_resets;
  int     reg_ack_resets;

  initial begin
    reg_req         = 1'b0;
    reg_we          = 1'b0;
    reg_addr        = 8'h0;
    reg_wdata       = 32'h0;
    reg_busy        = 1'b0;
    reg_last_cycles = 0;
    forever begin
      @(cfg_drive);
      if (!reg_busy) begin
        reg_addr  = 8'(random32() >> 24);
        reg_wdata = random32();
        reg_we    = random_state[9];
      end
    end
  end

  // The core clears in one cycle between the request and the acknowledge.
  // A core reset in between supersedes a clear made before it.
  function automatic void event_counter_cleared(input int index);
    event_base_early[index] = reg_request_events[index] > event_reset_total[index] ?
                              reg_request_events[index] : event_reset_total[index];
    event_base_late[index]  = reg_ack_events[index];
    event_base_cycle[index] = reg_ack_cycle;
  endfunction

  // A read returns at least the events from the latest start of the count
  // to the request, and at most those from the earliest start to the
  // acknowledge. Both are equal when nothing happens in either window.
  function automatic void check_event_value(input int index, input logic [31:0] data, input bit exact,
                                            input string what);
    longint low;
    longint high;
    low  = reg_request_events[index] - event_base_late[index];
    high = reg_ack_events[index] - event_base_early[index];
    if (exact && low != high)
      fail($sformatf("%s: %0d to %0d events for register %02h, so the streams were not idle for an exact read",
                     what, low, high, EVENT_ADDRESS[index]));
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s: register %02h reads %0d, expected %0d to %0d (count from cycle %0d, read in cycles %0d to %0d)",
                     what, EVENT_ADDRESS[index], data, low, high, event_base_cycle[index], reg_request_cycle,
                     reg_ack_cycle));
  endfunction

  // One four-phase transfer; a cfg_clk-side reset abandons it, as it resets
  // the requester too
  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    int cycles;
    completed = 1'b0;
    read_data = 32'h0;
    reg_busy = 1'b1;
    while (!cfg_rst_n)
      @(cfg_sample);
    @(cfg_drive);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    reg_request_events = event_total;
    reg_request_cycle  = event_cycle;
    reg_request_resets = event_reset_starts;
    cycles = 0;
    forever begin
      @(cfg_sample);
      cycles++;
      if (!cfg_rst_n) begin
        @(cfg_drive);
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (cycles > REG_TIMEOUT)
        fatal($sformatf("no acknowledge for the %s of register %02h", write ? "write" : "read", address));
    end
    read_data = reg_rdata;
    reg_ack_edge = cycles - 1;
    reg_ack_events = event_total;
    reg_ack_cycle  = event_cycle;
    reg_ack_resets = event_reset_starts;
    if (write && (address == REG_OUTPUT_STALLS || address == REG_INPUT_WAITS))
      event_counter_cleared(address == REG_OUTPUT_STALLS ? EVENT_STALL : EVENT_WAIT);
    @(cfg_drive);
    reg_req   = 1'b0;
    reg_addr  = 8'(random32() >> 24);
    reg_wdata = random32();
    reg_we    = random_state[5];
    forever begin
      @(cfg_sample);
      cycles++;
      if (!reg_ack || !cfg_rst_n)
        break;
      if (cycles > REG_TIMEOUT)
        fatal($sformatf("reg_ack of register %02h stays high after reg_req fell", address));
    end
    completed = 1'b1;
    reg_last_cycles = cycles;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    do
      reg_transfer(1'b0, address, random32(), data, completed);
    while (!completed);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    do
      reg_transfer(1'b1, address, data, ignored, completed);
    while (!completed);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic check_event_counter(input int index, input bit exact, input string what);
    logic [31:0] data;
    reg_read(EVENT_ADDRESS[index], data);
    if (reg_ack_resets != reg_request_resets)
      fail($sformatf("%s: core reset during the read of register %02h", what, EVENT_ADDRESS[index]));
    else
      check_event_value(index, data, exact, what);
  endtask

  task automatic check_event_counters(input bit exact, input string what);
    check_event_counter(EVENT_STALL, exact, what);
    check_event_counter(EVENT_WAIT, exact, what);
  endtask

  function automatic bit register_mapped(input logic [7:0] address);
    return address <= 8'h04 || (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h17);
  endfunction

  function automatic bit register_clears(input logic [7:0] address);
    return (address >= 8'h08 && address <= 8'h0C) || (address >= 8'h10 && address <= 8'h17);
  endfunction

  function automatic logic [31:0] clear_value(input logic [7:0] address);
    return address == REG_LATENCY_MIN ? ALL_ONES : 32'h0;
  endfunction

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int quiet;
    int words;
    quiet = 0;
    for (int polls = 0; polls < 4000; polls++) begin
      words = rx_words;
      reg_read(REG_STATUS, status);
      if (status[31:2] != 30'h0)
        fail($sformatf("STATUS undefined bits set: %08h", status));
      if (status[1:0] == 2'b00 && tx_done() && rx_words == words && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 2)
        return;
    end
    fatal($sformatf("block not idle after %s", what));
  endtask

  // ----------------------------------------------------------------------
  // Hand-made records
  // ----------------------------------------------------------------------

  logic [31:0] path_x [0:255];
  logic [31:0] path_y [0:255];
  logic [31:0] arc_lanes;

  function automatic void push_path(input int count, input logic join_mode, input logic [31:0] hw,
                                    input logic [31:0] limit, input logic [31:0] start_extension,
                                    input logic [31:0] end_extension);
    int beats;
    beats = (count + 1) / 2;
    tx_queue.push_back({1'b1, 1'b0, 32'h0, limit, hw, 6'h0, join_mode, 9'(count), TYPE_PATH});
    tx_queue.push_back({1'b0, 1'b0, 64'h0, end_extension, start_extension});
    for (int b = 0; b < beats; b++)
      tx_queue.push_back({1'b0, b == beats - 1, path_y[2 * b + 1], path_x[2 * b + 1], path_y[2 * b], path_x[2 * b]});
  endfunction

  function automatic void push_arc(input logic [31:0] cx, input logic [31:0] cy, input logic [31:0] radius,
                                   input logic [31:0] start, input logic [31:0] sweep, input logic [31:0] error);
    tx_queue.push_back({1'b1, 1'b0, radius, cy, cx, 16'h0, TYPE_ARC});
    tx_queue.push_back({1'b0, 1'b1, 32'h0, error, sweep, start});
  endfunction

  // Zero radius: one chord, both points at the center
  function automatic void push_dot(input logic [31:0] cx, input logic [31:0] cy);
    push_arc(cx, cy, F_ZERO, random32(), random32() >> 8, F_ONE);
  endfunction

  task automatic expect_dot(input logic [31:0] cx, input logic [31:0] cy, input string what);
    collect_record(20000);
    if (record_words.size() != 2 || record_words[0][129:96] != 34'h2_0000_0000
        || record_words[0][63:0] != {32'd2, 16'h0, OUT_ARC}
        || record_words[1] != {1'b0, 1'b1, cy, cx, cy, cx})
      fail($sformatf("%s: wrong zero-radius arc record (%0d words, header %032h)", what,
                     record_words.size(), record_words[0][127:0]));
  endtask

  // A two-point path whose right side lies beyond the coordinate range, so
  // that its outline is known exactly and two coordinates are clamped
  localparam logic [31:0] EDGE_X = 32'h7FFF_FFFF;

  function automatic void push_clamped_path();
    path_x[0] = EDGE_X;
    path_y[0] = 32'd0;
    path_x[1] = EDGE_X;
    path_y[1] = 32'd1000;
    push_path(2, 1'b0, F_HUNDRED, F_TWO, F_ZERO, F_ZERO);
  endfunction

  task automatic expect_clamped_path(input string what);
    collect_record(20000);
    if (record_words.size() != 3 || record_words[0][129:96] != 34'h2_0000_0000
        || record_words[0][63:0] != {32'd4, 16'h0, OUT_PATH}
        || record_words[1] != {2'b00, 32'd1000, EDGE_X - 32'd100, 32'd0, EDGE_X - 32'd100}
        || record_words[2] != {2'b01, 32'd0, EDGE_X, 32'd1000, EDGE_X})
      fail($sformatf("%s: wrong outline of the clamped path (%0d words, %032h %032h)", what,
                     record_words.size(), record_words.size() > 1 ? record_words[1][127:0] : 128'h0,
                     record_words.size() > 2 ? record_words[2][127:0] : 128'h0));
    vertices_issued = 1'b1;
  endtask

  // Full circle: every point on the circle, the last one equal to the first
  task automatic expect_circle(input logic [31:0] cx, input logic [31:0] cy, input longint radius,
                               input string what, output int points);
    longint dx;
    longint dy;
    longint distance2;
    logic [63:0] first;
    logic [63:0] last;
    collect_record(400000);
    points = int'(record_words[0][63:32]);
    if (record_words[0][15:0] != OUT_ARC || record_words.size() != 1 + (points + 1) / 2) begin
      fail($sformatf("%s: arc record of %0d words for %0d points", what, record_words.size(), points));
      return;
    end
    for (int k = 0; k < points; k++) begin
      logic [63:0] point;
      point = k[0] ? record_words[1 + k / 2][127:64] : record_words[1 + k / 2][63:0];
      dx = longint'(signed'(point[31:0])) - longint'(signed'(cx));
      dy = longint'(signed'(point[63:32])) - longint'(signed'(cy));
      distance2 = dx * dx + dy * dy;
      if (distance2 < (radius - 2) * (radius - 2) || distance2 > (radius + 2) * (radius + 2))
        fail($sformatf("%s: point %0d (%0d, %0d) off the circle", what, k, dx, dy));
      if (k == 0)
        first = point;
      last = point;
    end
    if (first != last)
      fail($sformatf("%s: last point %016h differs from the first %016h", what, last, first));
  endtask

  // Random records, mostly well formed, some with framing or parameter faults
  function automatic logic [31:0] random_float(input int low_exponent, input int high_exponent);
    logic [31:0] fraction;
    fraction = random32();
    return {1'b0, 8'(127 + random_range(low_exponent, high_exponent)), fraction[22:0]};
  endfunction

  function automatic void push_garbage(input int records);
    for (int r = 0; r < records; r++) begin
      int kind;
      int count;
      int tail;
      kind = random_range(0, 99);
      if (kind < 25) begin
        repeat (random_range(1, 3))
          tx_queue.push_back({random_state[4], chance(30), random32(), random32(), random32(), random32()});
      end else if (kind < 60) begin
        count = random_range(2, 24);
        for (int p = 0; p < 256; p++) begin
          path_x[p] = (p > 0 && chance(10)) ? path_x[p - 1] : 32'(random_range(-(1 << 20), 1 << 20));
          path_y[p] = (p > 0 && chance(10)) ? path_y[p - 1] : 32'(random_range(-(1 << 20), 1 << 20));
        end
        push_path(count, random_state[2], random_float(0, 10), random_float(0, 3),
                  chance(50) ? random_float(0, 8) : F_ZERO, chance(50) ? random_float(0, 8) : F_ZERO);
        tail = tx_queue.size() - 1;
        case (random_range(0, 9))
          0: tx_queue[tail][128] = 1'b0;
          1: tx_queue[tail - 1][128] = 1'b1;
          2: void'(tx_queue.pop_back());
          3: tx_queue[tail - 1 - (count + 1) / 2][24:16] = chance(50) ? 9'd1 : 9'd257;
          4: tx_queue[tail - 1 - (count + 1) / 2][31:26] = 6'h20;
          default: ;
        endcase
      end else if (kind < 80) begin
        push_dot(random32(), random32());
      end else if (kind < 90) begin
        push_arc(32'(random_range(-(1 << 20), 1 << 20)), 32'(random_range(-(1 << 20), 1 << 20)),
                 random_float(0, 5), random32(), 32'(random_range(-(1 << 24), 1 << 24)), random_float(10, 15));
      end else begin
        push_arc(random32(), random32(), chance(50) ? 32'hBF80_0000 : F_ONE, random32(),
                 chance(50) ? 32'h0100_0001 : 32'h100, chance(50) ? F_ZERO : 32'hC000_0000);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Common checks
  // ----------------------------------------------------------------------

  logic [31:0] expected_counters [0:6];

  task automatic check_counters(input string what);
    logic [31:0] data;
    for (int i = 0; i < 7; i++) begin
      reg_read(COUNTER_ADDRESS[i], data);
      if (data !== expected_counters[i])
        fail($sformatf("%s: counter %02h reads %0d, expected %0d", what, COUNTER_ADDRESS[i], data,
                       expected_counters[i]));
    end
    check_event_counters(1'b1, what);
  endtask

  function automatic void expect_case_counters(input int extra_drops);
    for (int i = 0; i < 7; i++)
      expected_counters[i] = cnt_mem[i];
    expected_counters[2] = cnt_mem[2] + 32'(extra_drops);
  endfunction

  // Every counter at its clear value, RECORDS_DROPPED at most drops_allowed.
  // The stream event counters are exact only while the sender is held with
  // nothing on offer, since a beat taken after the reset can open a record.
  task automatic check_cleared(input int drops_allowed, input bit sender_held, input string what);
    logic [31:0] data;
    for (int a = 8'h08; a <= 8'h15; a++) begin
      if (register_mapped(8'(a))) begin
        reg_read(8'(a), data);
        if (a == REG_RECORDS_DROPPED ? data > 32'(drops_allowed) : data !== clear_value(8'(a)))
          fail($sformatf("%s: register %02h reads %08h after the reset", what, a, data));
      end
    end
    check_event_counters(sender_held, what);
  endtask

  task automatic final_checks();
    logic [31:0] latency;
    logic [31:0] latency_min;
    logic [31:0] latency_max;
    reg_read(REG_VERTEX_LATENCY, latency);
    reg_read(REG_LATENCY_MIN, latency_min);
    reg_read(REG_LATENCY_MAX, latency_max);
    if (VERTEX_LATENCY_SPEC == 0)
      $display("WARNING VERTEX_LATENCY_SPEC is not set; VERTEX_LATENCY reads %0d", latency);
    else if (latency != VERTEX_LATENCY_SPEC)
      fail($sformatf("VERTEX_LATENCY reads %0d, specified %0d", latency, VERTEX_LATENCY_SPEC));
    if (latency == 0 || latency > VERTEX_LATENCY_LIMIT)
      fail($sformatf("VERTEX_LATENCY %0d outside 1 to %0d", latency, VERTEX_LATENCY_LIMIT));
    if (vertices_issued || latency_min != ALL_ONES || latency_max != 32'h0) begin
      if (latency_min != latency || latency_max != latency)
        fail($sformatf("vertex latency from %0d to %0d cycles, VERTEX_LATENCY %0d", latency_min, latency_max, latency));
      $display("FIGURE vertex_latency_min %0d", latency_min);
      $display("FIGURE vertex_latency_max %0d", latency_max);
    end
    if (!tx_done())
      fail($sformatf("%0d input beats never taken", tx_queue.size()));
    if (rx_in_record)
      fail("output ended inside a record");
    $display("INFO %0d clk cycles, %0d beats in, %0d words out", clk_cycles, tx_accepted, rx_words);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic set_watchdog(input real microseconds);
    watchdog_ns = $realtime + microseconds * 1000.0;
  endtask

  // ----------------------------------------------------------------------
  // Test: streamed cases
  // ----------------------------------------------------------------------

  task automatic stream_case(input string name, input bit backpressure, input bit spaced);
    load_case(name);
    set_watchdog(100.0 + in_count * 0.05 + out_count * 0.01);
    initial_reset();
    rx_mode = RX_COMPARE;
    exp_index = 0;
    if (backpressure) begin
      fork
        begin : pattern
          while (!tx_done() || exp_index < out_count) begin
            case (random_range(0, 4))
              0: rx_ready_percent = 0;
              1: rx_ready_percent = 25;
              2: rx_ready_percent = 60;
              3: rx_ready_percent = 90;
              default: rx_ready_percent = 100;
            endcase
            tx_gap_percent = random_range(0, 2) * 35;
            repeat (random_range(8, 200))
              @(clk_drive);
          end
          rx_ready_percent = 100;
          tx_gap_percent = 0;
        end
      join_none
    end
    tx_spaced = spaced;
    push_case(0, in_count);
    wait_tx_done(in_count * 200 + 100000);
    wait_compared(out_count * 20 + 100000);
    wait_idle(name);
    expect_case_counters(0);
    check_counters(name);
    vertices_issued = cnt_mem[5] != 0;
  endtask

  task automatic run_case(input string name, input bit backpressure, input bit spaced);
    stream_case(name, backpressure, spaced);
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: records
  // ----------------------------------------------------------------------

  // After case records, case order runs on without a reset. The output is
  // held until the input has been refused for HOLD_CYCLES cycles, which
  // leaves the record order holding all the paths it may, and then taken
  // for RELEASE_CYCLES cycles, in turns until the sender is done.
  localparam int HOLD_CYCLES    = 200;
  localparam int RELEASE_CYCLES = 60;

  task automatic test_records();
    logic [31:0] totals [0:7];
    int refused;

    stream_case("records", 1'b0, 1'b0);
    totals = cnt_mem;

    // Held output
    load_case("order");
    set_watchdog(100.0 + in_count * 0.2 + out_count * 0.05);
    exp_index = 0;
    exp_sequence_offset = totals[1];
    rx_stall = 1'b1;
    push_case(0, in_count);
    while (!tx_done()) begin
      refused = 0;
      while (!tx_done() && refused < HOLD_CYCLES) begin
        @(clk_sample);
        refused = (s_axis_tvalid && !s_axis_tready) ? refused + 1 : 0;
      end
      rx_stall = 1'b0;
      repeat (RELEASE_CYCLES)
        @(clk_sample);
      rx_stall = !tx_done();
    end
    rx_stall = 1'b0;
    wait_compared(out_count * 20 + 100000);
    wait_idle("order");

    // Counters over both cases
    expect_case_counters(0);
    foreach (expected_counters[i])
      expected_counters[i] += totals[i];
    check_counters("records and order");
    vertices_issued = 1'b1;
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  // A rate phase offers a beat in every cycle from its first beat until
  // its last is taken, with the receiver always ready, so that the rate
  // figures measure the block alone.
  bit     rate_watch;
  bit     rate_started;
  longint rate_sender_gaps;
  longint rate_receiver_holds;

  initial begin
    rate_watch          = 1'b0;
    rate_started        = 1'b0;
    rate_sender_gaps    = 0;
    rate_receiver_holds = 0;
  end

  always @(clk_sample) begin
    if (rate_watch) begin
      if (s_axis_tvalid)
        rate_started = 1'b1;
      if (rate_started && !s_axis_tvalid && tx_queue.size() > 0)
        rate_sender_gaps++;
      if (!m_axis_tready)
        rate_receiver_holds++;
    end
  end

  int segment_first [0:15];
  int segment_last  [0:15];
  int segment_kind  [0:15];
  int segment_count;
  longint mixed_declared;
  longint mixed_short_declared;
  longint mixed_kind_declared;
  longint mixed_kind_short_declared;

  function automatic int record_kind(input logic [131:0] beat);
    if (beat[15:0] == TYPE_ARC)
      return KIND_ARC;
    if (beat[15:0] == TYPE_PATH)
      return beat[24:16] <= 9'd3 ? KIND_SHORT : KIND_LONG;
    return KIND_OTHER;
  endfunction

  // Phases are the runs of records of one class in the input file. The
  // header does not give an arc's point count, so the arcs that follow the
  // short paths are taken as the short-arc phase, and every path after
  // the short arcs belongs to the mixed-length phase, up to the last path
  // ahead of the first arc after them. That path opens the mixed-kind
  // phase, which runs to the end of the case. The paths of both phases
  // have no repeated point, so their header counts are the vertices that
  // the model keeps.
  function automatic int mixed_kind_first();
    int kind;
    int last_path;
    bit short_seen;
    bit short_arc_seen;
    bit mixed_seen;
    last_path = in_count;
    short_seen = 1'b0;
    short_arc_seen = 1'b0;
    mixed_seen = 1'b0;
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][129]) begin
        kind = record_kind(in_mem[i]);
        if (kind == KIND_ARC) begin
          if (mixed_seen)
            return last_path;
          short_arc_seen = short_arc_seen || short_seen;
        end else if (kind != KIND_OTHER) begin
          short_seen = short_seen || kind == KIND_SHORT;
          mixed_seen = mixed_seen || short_arc_seen;
          last_path = i;
        end
      end
    end
    return in_count;
  endfunction

  function automatic void split_phases();
    int kind;
    int mixed_kind_start;
    bit short_seen;
    bit short_arc_seen;
    segment_count = 0;
    short_seen = 1'b0;
    short_arc_seen = 1'b0;
    mixed_declared = 0;
    mixed_short_declared = 0;
    mixed_kind_declared = 0;
    mixed_kind_short_declared = 0;
    mixed_kind_start = mixed_kind_first();
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][129]) begin
        kind = record_kind(in_mem[i]);
        if (i >= mixed_kind_start) begin
          if (kind == KIND_SHORT || kind == KIND_LONG) begin
            mixed_kind_declared += in_mem[i][24:16];
            if (in_mem[i][24:16] <= 9'd3)
              mixed_kind_short_declared += in_mem[i][24:16];
          end
          kind = KIND_MIXED_KIND;
        end else if (kind == KIND_SHORT) begin
          short_seen = 1'b1;
        end else if (kind == KIND_ARC && short_seen) begin
          kind = KIND_SHORT_ARC;
        end
        if (kind == KIND_SHORT_ARC)
          short_arc_seen = 1'b1;
        else if (short_arc_seen && (kind == KIND_SHORT || kind == KIND_LONG)) begin
          kind = KIND_MIXED;
          mixed_declared += in_mem[i][24:16];
          if (in_mem[i][24:16] <= 9'd3)
            mixed_short_declared += in_mem[i][24:16];
        end
        if (kind != KIND_OTHER && (segment_count == 0 || kind != segment_kind[segment_count - 1])) begin
          if (segment_count == 16)
            fatal("workload has more than 16 phases");
          if (segment_count > 0)
            segment_last[segment_count - 1] = i;
          segment_first[segment_count] = segment_count == 0 ? 0 : i;
          segment_kind[segment_count] = kind;
          segment_count++;
        end
      end
    end
    if (segment_count > 0)
      segment_last[segment_count - 1] = in_count;
  endfunction

  function automatic longint per_thousand(input longint cycles, input longint items);
    return items == 0 ? 0 : (1000 * cycles + items / 2) / items;
  endfunction

  task automatic test_workload();
    logic [31:0] vertices;
    logic [31:0] path_span;
    logic [31:0] points;
    logic [31:0] arc_span;
    logic [31:0] data;
    longint long_vertices;
    longint long_span;
    longint short_vertices;
    longint short_span;
    longint arc_points;
    longint arc_cycles;
    longint short_arc_points;
    longint short_arc_cycles;
    longint mixed_vertices;
    longint mixed_span;
    longint mixed_kind_vertices;
    longint mixed_kind_span;
    longint mixed_kind_groups;
    longint mixed_kind_work;
    longint path_vertex_total;
    longint arc_point_total;
    int phase_word_first;
    string names [0:6];
    names = '{"long paths", "arcs", "short paths", "short arcs", "mixed paths", "mixed kinds", "other"};

    load_case("workload");
    split_phases();
    set_watchdog(100.0 + in_count * 0.05 + out_count * 0.01);
    initial_reset();
    reg_read(REG_ARC_LANES, arc_lanes);
    rx_mode = RX_COMPARE;
    rx_ready_percent = 100;
    exp_index = 0;
    long_vertices = 0;
    long_span = 0;
    short_vertices = 0;
    short_span = 0;
    arc_points = 0;
    arc_cycles = 0;
    short_arc_points = 0;
    short_arc_cycles = 0;
    mixed_vertices = 0;
    mixed_span = 0;
    mixed_kind_vertices = 0;
    mixed_kind_span = 0;
    mixed_kind_groups = 0;
    path_vertex_total = 0;
    arc_point_total = 0;

    // Phases, each from idle with cleared rate registers
    for (int s = 0; s < segment_count; s++) begin
      rate_sender_gaps = 0;
      rate_receiver_holds = 0;
      rate_started = 1'b0;
      rate_watch = 1'b1;
      phase_word_first = exp_index;
      push_case(segment_first[s], segment_last[s]);
      wait_tx_done((segment_last[s] - segment_first[s]) * 200 + 100000);
      wait_idle(names[segment_kind[s]]);
      rate_watch = 1'b0;
      if (rate_sender_gaps != 0 || rate_receiver_holds != 0)
        fail($sformatf("phase %0d (%s): %0d cycles with no beat on offer and %0d with m_axis_tready low",
                       s, names[segment_kind[s]], rate_sender_gaps, rate_receiver_holds));
      reg_read(REG_PATH_VERTICES, vertices);
      reg_read(REG_PATH_ISSUE_SPAN, path_span);
      reg_read(REG_ARC_POINTS, points);
      reg_read(REG_ARC_ISSUE_SPAN, arc_span);
      $display("INFO phase %0d (%s, beats %0d to %0d): %0d vertices over %0d cycles, %0d arc points over %0d cycles",
               s, names[segment_kind[s]], segment_first[s], segment_last[s] - 1, vertices, path_span, points, arc_span);
      case (segment_kind[s])
        KIND_LONG: begin
          long_vertices += vertices;
          long_span += path_span;
        end
        KIND_SHORT: begin
          short_vertices += vertices;
          short_span += path_span;
        end
        KIND_SHORT_ARC: begin
          short_arc_points += points;
          short_arc_cycles += arc_span;
        end
        KIND_MIXED: begin
          mixed_vertices += vertices;
          mixed_span += path_span;
        end
        KIND_MIXED_KIND: begin
          mixed_kind_vertices += vertices;
          mixed_kind_span += path_span;

          // Point counts from the model's arc headers, not from the block
          for (int w = phase_word_first; w < exp_index && w < out_count; w++)
            if (out_mem[w][129] && out_mem[w][15:0] == OUT_ARC)
              mixed_kind_groups += (longint'(out_mem[w][63:32]) + longint'(arc_lanes) - 1) / longint'(arc_lanes);
        end
        default: begin
          arc_points += points;
          arc_cycles += arc_span;
        end
      endcase
      path_vertex_total += vertices;
      arc_point_total += points;
      for (int a = REG_PATH_VERTICES; a <= REG_ARC_ISSUE_SPAN; a++)
        reg_write(8'(a), random32());
    end
    wait_compared(100000);
    if (exp_index != out_count)
      fail($sformatf("workload gave %0d of %0d output words", exp_index, out_count));

    // Counters over the whole case
    expect_case_counters(0);
    for (int i = 0; i < 5; i++) begin
      reg_read(COUNTER_ADDRESS[i], data);
      if (data !== expected_counters[i])
        fail($sformatf("workload: counter %02h reads %0d, expected %0d", COUNTER_ADDRESS[i], data, expected_counters[i]));
    end
    if (path_vertex_total != longint'(cnt_mem[5]))
      fail($sformatf("workload: %0d vertices issued, expected %0d", path_vertex_total, cnt_mem[5]));
    if (arc_point_total != longint'(cnt_mem[6]))
      fail($sformatf("workload: %0d arc points issued, expected %0d", arc_point_total, cnt_mem[6]));
    if (short_vertices + mixed_short_declared + mixed_kind_short_declared != longint'(cnt_mem[7]))
      fail($sformatf("workload: %0d vertices in short paths, expected %0d", short_vertices,
                     longint'(cnt_mem[7]) - mixed_short_declared - mixed_kind_short_declared));
    if (mixed_vertices != mixed_declared)
      fail($sformatf("workload: %0d vertices in the mixed-length phase, expected %0d", mixed_vertices, mixed_declared));
    if (mixed_kind_vertices != mixed_kind_declared)
      fail($sformatf("workload: %0d vertices in the mixed-kind phase, expected %0d", mixed_kind_vertices,
                     mixed_kind_declared));
    if (long_vertices == 0 || short_vertices == 0 || arc_points == 0 || short_arc_points == 0 || mixed_vertices == 0
        || mixed_kind_vertices == 0 || mixed_kind_groups == 0)
      fail("workload lacks a path, arc, short-path, short-arc, mixed-length or mixed-kind phase");
    check_event_counters(1'b1, "workload");

    // Figures
    $display("FIGURE path_cycles_per_kvertex %0d", per_thousand(long_span, long_vertices));
    $display("FIGURE short_path_cycles_per_kvertex %0d", per_thousand(short_span, short_vertices));
    $display("FIGURE arc_lane_cycles_per_kpoint %0d", per_thousand(arc_cycles * arc_lanes, arc_points));
    $display("FIGURE short_arc_lane_cycles_per_kpoint %0d",
             per_thousand(short_arc_cycles * arc_lanes, short_arc_points));
    $display("FIGURE mixed_path_cycles_per_kvertex %0d", per_thousand(mixed_span, mixed_vertices));
    mixed_kind_work = 2 * mixed_kind_vertices + mixed_kind_groups;
    $display("INFO mixed kinds: span %0d cycles, work %0d (%0d vertices, %0d arc point groups of %0d lanes)",
             mixed_kind_span, mixed_kind_work, mixed_kind_vertices, mixed_kind_groups, arc_lanes);
    $display("FIGURE mixed_kind_cycles_per_kwork %0d", per_thousand(mixed_kind_span, mixed_kind_work));
    vertices_issued = cnt_mem[5] != 0;
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: registers
  // ----------------------------------------------------------------------

  logic [31:0] snapshot [0:255];

  task automatic take_snapshot();
    for (int a = 0; a < 256; a++)
      if (register_mapped(8'(a)) && a != REG_STATUS)
        reg_read(8'(a), snapshot[a]);
  endtask

  task automatic compare_snapshot(input string what);
    for (int a = 0; a < 256; a++)
      if (register_mapped(8'(a)) && a != REG_STATUS)
        reg_expect(8'(a), snapshot[a], what);
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_STATUS, 32'h0, what);
    reg_expect(REG_SCRATCH, 32'h0, what);
    reg_read(REG_VERTEX_LATENCY, data);
    if (data == 32'h0 || data > VERTEX_LATENCY_LIMIT)
      fail($sformatf("%s: VERTEX_LATENCY reads %0d", what, data));
    reg_read(REG_ARC_LANES, data);
    if (data != 32'd1 && data != 32'd2)
      fail($sformatf("%s: ARC_LANES reads %0d", what, data));
    for (int a = 8'h08; a <= 8'h15; a++)
      if (register_mapped(8'(a)))
        reg_expect(8'(a), clear_value(8'(a)), what);
    check_event_counters(1'b1, what);
  endtask

  // Request dropped after held_cycles cfg_clk cycles, before any reg_ack.
  // The inputs stay put until the core has performed the access, as the
  // protocol sets no earlier point at which they may change.
  localparam int WITHDRAW_SETTLE = 16;

  task automatic withdraw_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                                  input int held_cycles, input string what);
    reg_busy = 1'b1;
    @(cfg_drive);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    repeat (held_cycles) begin
      @(cfg_sample);
      if (reg_ack)
        fatal($sformatf("%s: reg_ack within %0d cycles, so the request was not withdrawn", what, held_cycles));
    end
    @(cfg_drive);
    reg_req = 1'b0;
    repeat (WITHDRAW_SETTLE) begin
      @(cfg_sample);
      if (reg_ack)
        fail($sformatf("%s: reg_ack rose after the request was withdrawn", what));
    end
    reg_busy = 1'b0;
  endtask

  // Request dropped after edge held_cycles, counted from its rise, whether
  // or not reg_ack has risen. A rise must come at an edge that sampled the
  // request high, reg_ack must stay high while the request is held and fall
  // within two edges of the drop, and a read returns its data while reg_ack
  // is high. ack_edge gives the edge of the rise, or 0 for none.
  task automatic drop_request_at(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] read_value, input int held_cycles, input string what,
                                 output int ack_edge);
    bit was_high;
    int rises;
    reg_busy = 1'b1;
    @(cfg_drive);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    ack_edge = 0;
    rises = 0;
    was_high = 1'b0;
    for (int edge_index = 0; edge_index <= held_cycles + WITHDRAW_SETTLE; edge_index++) begin
      if (edge_index == held_cycles) begin
        @(cfg_drive);
        reg_req = 1'b0;
      end
      @(cfg_sample);
      if (reg_ack && !was_high) begin
        rises++;
        if (ack_edge == 0)
          ack_edge = edge_index;
        if (edge_index > held_cycles)
          fail($sformatf("%s: reg_ack rose at edge %0d, which sampled reg_req low", what, edge_index));
        if (rises == 2)
          fail($sformatf("%s: reg_ack rose a second time at edge %0d", what, edge_index));
      end
      if (!reg_ack && was_high && edge_index <= held_cycles)
        fail($sformatf("%s: reg_ack fell at edge %0d with reg_req held", what, edge_index));
      if (reg_ack && edge_index == held_cycles + 1)
        fail($sformatf("%s: reg_ack still high at edge %0d, the first to sample reg_req low", what, edge_index));
      if (reg_ack && !write && reg_rdata !== read_value)
        fail($sformatf("%s: reg_rdata %08h at edge %0d with reg_ack high, expected %08h", what, reg_rdata,
                       edge_index, read_value));
      was_high = reg_ack;
    end
    reg_busy = 1'b0;
  endtask

  // The drop is swept from the first edge through three past the edge at
  // which held requests are acknowledged, measured first on held requests
  // of each kind.
  task automatic sweep_withdrawn_requests();
    logic [31:0] data;
    logic [31:0] value;
    int first_ack;
    int last_ack;
    int ack_edge;
    string what;
    int edges [$];
    repeat (4) begin
      reg_write(REG_SCRATCH, random32());
      edges.push_back(reg_ack_edge);
      reg_read(REG_ID, data);
      edges.push_back(reg_ack_edge);
      reg_write(REG_RECORDS_IN, random32());
      edges.push_back(reg_ack_edge);
    end
    first_ack = edges.min()[0];
    last_ack = edges.max()[0];
    $display("INFO held requests acknowledged at cfg_clk edge %0d to %0d after reg_req rose", first_ack, last_ack);

    for (int held = 1; held <= last_ack + 3; held++) begin
      // Write of SCRATCH
      value = 32'h3A12_0000 | 32'(held);
      reg_write(REG_SCRATCH, ~value);
      what = $sformatf("write of SCRATCH dropped after edge %0d", held);
      drop_request_at(1'b1, REG_SCRATCH, value, 32'h0, held, what, ack_edge);
      if (held >= last_ack && ack_edge == 0)
        fail($sformatf("%s: no reg_ack for a request held through edge %0d", what, last_ack));
      reg_expect(REG_SCRATCH, value, what);

      // Read of ID
      what = $sformatf("read of ID dropped after edge %0d", held);
      drop_request_at(1'b0, REG_ID, random32(), ID_VALUE, held, what, ack_edge);
      if (held >= last_ack && ack_edge == 0)
        fail($sformatf("%s: no reg_ack for a request held through edge %0d", what, last_ack));
      reg_expect(REG_SCRATCH, value, what);

      // Clear of RECORDS_IN after one record
      push_dot(32'd51, 32'(held));
      expect_dot(32'd51, 32'(held), "record before a dropped clear");
      what = $sformatf("clear of RECORDS_IN dropped after edge %0d", held);
      reg_expect(REG_RECORDS_IN, 32'd1, what);
      drop_request_at(1'b1, REG_RECORDS_IN, random32(), 32'h0, held, what, ack_edge);
      if (held >= last_ack && ack_edge == 0)
        fail($sformatf("%s: no reg_ack for a request held through edge %0d", what, last_ack));
      reg_expect(REG_RECORDS_IN, 32'd0, what);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    int points;
    int small_points;

    set_watchdog(400.0);
    initial_reset();

    // First access right after the reset, then every reset value
    reg_expect(REG_ID, ID_VALUE, "first access after reset");
    check_reset_values("reset value");
    reg_read(REG_ARC_LANES, arc_lanes);
    for (int a = 0; a < 256; a++)
      if (!register_mapped(8'(a)))
        reg_expect(8'(a), 32'h0, "unmapped register");

    // SCRATCH patterns
    for (int b = 0; b < 32; b++) begin
      reg_write(REG_SCRATCH, 32'h1 << b);
      reg_expect(REG_SCRATCH, 32'h1 << b, "SCRATCH walking one");
      reg_write(REG_SCRATCH, ~(32'h1 << b));
      reg_expect(REG_SCRATCH, ~(32'h1 << b), "SCRATCH walking zero");
    end
    repeat (8) begin
      value = random32();
      reg_write(REG_SCRATCH, value);
      reg_expect(REG_SCRATCH, value, "SCRATCH random");
    end

    // Traffic that sets every counter
    rx_mode = RX_COLLECT;
    rx_ready_percent = 100;
    push_dot(32'd1000, -32'sd2000);
    expect_dot(32'd1000, -32'sd2000, "zero-radius arc");
    push_clamped_path();
    expect_clamped_path("clamped path");
    tx_queue.push_back({2'b00, 128'h1234_5678_9ABC_DEF0_0F1E_2D3C_4B5A_6978});
    push_arc(32'd0, 32'd0, F_ONE, 32'd0, 32'h100, F_ZERO);
    wait_idle("dropped and rejected records");
    reg_write(REG_ARC_POINTS, random32());
    reg_write(REG_ARC_ISSUE_SPAN, random32());
    push_arc(32'd5000, 32'd7000, 32'h4100_0000, 32'd0, 32'h0100_0000, 32'h4980_0000);
    expect_circle(32'd5000, 32'd7000, 8, "small circle", small_points);
    wait_idle("small circle");
    expected_counters = '{32'd4, 32'd3, 32'd1, 32'd1, 32'd2, 32'd2, 32'(small_points)};
    check_counters("register traffic");
    reg_expect(REG_PATH_ISSUE_SPAN, 32'd2, "two vertices of one path");
    reg_expect(REG_ARC_ISSUE_SPAN, 32'((small_points + arc_lanes - 1) / arc_lanes - 1), "points of one arc");
    reg_read(REG_VERTEX_LATENCY, data);
    reg_expect(REG_LATENCY_MIN, data, "LATENCY_MIN after one path");
    reg_expect(REG_LATENCY_MAX, data, "LATENCY_MAX after one path");

    // STATUS with the output stalled behind a long circle. One of the two
    // circles is long whichever radian scale of the sweep is built in; the
    // other has few points or exceeds the chord limit.
    rx_stall = 1'b1;
    push_arc(32'd0, 32'd0, 32'h4480_0000, 32'd0, 32'h0100_0000, 32'h4680_0000);
    push_arc(32'd0, 32'd0, 32'h4980_0000, 32'd0, 32'h0100_0000, F_ONE);
    repeat (3000)
      @(clk_drive);
    reg_read(REG_STATUS, status);
    if (status[0] != 1'b1)
      fail($sformatf("STATUS %08h with records held in the block", status));
    rx_stall = 1'b0;
    expect_circle(32'd0, 32'd0, 1024, "first long circle", points);
    wait_idle("long circles");
    if (rx_queue.size() > 0) begin
      small_points = points;
      expect_circle(32'd0, 32'd0, 1 << 20, "second long circle", points);
      if (small_points > points)
        points = small_points;
    end
    if (points > 1100 && status[1] != 1'b1)
      fail($sformatf("STATUS %08h with an arc of %0d points stalled", status, points));
    wait_idle("long circles");
    reg_expect(REG_STATUS, 32'h0, "STATUS when idle");

    // Clear of each stream event counter while its event holds in every cycle
    hold_events("clears with events held");
    for (int index = 0; index < 2; index++) begin
      reg_write(EVENT_ADDRESS[index], random32());
      check_event_counter(index, 1'b0, $sformatf("clear of register %02h with events held", EVENT_ADDRESS[index]));
      check_event_counter(1 - index, 1'b0, $sformatf("clear of register %02h with events held", EVENT_ADDRESS[index]));
    end
    release_events("clears with events held");

    // Writes to read-only and unmapped registers are ignored, reads change nothing
    reg_write(REG_SCRATCH, 32'h5CA7_C401);
    take_snapshot();
    for (int a = 0; a < 256; a++)
      if (a != REG_SCRATCH && !register_clears(8'(a)))
        reg_write(8'(a), random32());
    compare_snapshot("after writes to read-only and unmapped registers");
    compare_snapshot("after reads");
    for (int a = 0; a < 256; a++)
      if (!register_mapped(8'(a)))
        reg_expect(8'(a), 32'h0, "unmapped register after writes");

    // Write to clear, one register at a time
    for (int a = 8'h08; a <= 8'h17; a++) begin
      if (register_clears(8'(a))) begin
        if (snapshot[a] == clear_value(8'(a)))
          fail($sformatf("register %02h still at its clear value before the clear test", a));
        reg_write(8'(a), random32());
        snapshot[a] = clear_value(8'(a));
        compare_snapshot($sformatf("after clearing register %02h", a));
      end
    end

    // Withdrawn requests, each performed once and never acknowledged
    withdraw_request(1'b1, REG_SCRATCH, 32'h3A11_0001, 1, "withdrawn write");
    reg_expect(REG_SCRATCH, 32'h3A11_0001, "SCRATCH after a withdrawn write");
    withdraw_request(1'b0, REG_ID, random32(), 2, "withdrawn read");
    reg_expect(REG_SCRATCH, 32'h3A11_0001, "read after a withdrawn read of ID");
    rx_mode = RX_COLLECT;
    push_dot(32'd31, 32'd32);
    expect_dot(32'd31, 32'd32, "record before a withdrawn clear");
    wait_idle("record before a withdrawn clear");
    reg_expect(REG_RECORDS_IN, 32'd1, "RECORDS_IN before a withdrawn clear");
    withdraw_request(1'b1, REG_RECORDS_IN, random32(), 3, "withdrawn clear");
    reg_expect(REG_RECORDS_IN, 32'd0, "RECORDS_IN after a withdrawn clear");
    withdraw_request(1'b1, REG_SCRATCH, 32'h3A11_0002, 1, "withdrawn write before a write");
    reg_write(REG_SCRATCH, 32'h3A11_0003);
    reg_expect(REG_SCRATCH, 32'h3A11_0003, "write after a withdrawn write");
    sweep_withdrawn_requests();

    // Core reset alone: core registers and counters cleared
    rx_mode = RX_COLLECT;
    push_dot(32'd11, 32'd12);
    expect_dot(32'd11, 32'd12, "record before core reset");
    reg_write(REG_SCRATCH, 32'hC0C0_0001);
    pulse_core_reset();
    push_dot(32'd21, 32'd22);
    reg_expect(REG_SCRATCH, 32'h0, "first access after core reset");
    expect_dot(32'd21, 32'd22, "first record after core reset");
    wait_idle("record after core reset");
    expected_counters = '{32'd1, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd2};
    check_counters("after core reset");

    // Register-port reset alone: core registers kept
    reg_write(REG_SCRATCH, 32'hCF6C_0002);
    pulse_cfg_reset();
    reg_expect(REG_SCRATCH, 32'hCF6C_0002, "first access after cfg_clk reset");
    check_counters("after cfg_clk reset");

    // Both resets
    pulse_both_resets();
    reg_expect(REG_ID, ID_VALUE, "first access after both resets");
    check_reset_values("after both resets");

    push_clamped_path();
    expect_clamped_path("clamped path after both resets");
    wait_idle("last path");
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Resets during register transfers
  // ----------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int which);
    return which == RESET_CORE ? "core reset" : which == RESET_CFG ? "cfg_clk reset" : "both resets";
  endfunction

  task automatic measure_transfer(output int cycles);
    logic [31:0] data;
    reg_read(REG_ID, data);
    cycles = reg_last_cycles;
    $display("INFO one register read takes %0d cfg_clk cycles", cycles);
  endtask

  // A reset that falls in cycle 'offset' of a read of ID or a write of
  // SCRATCH, counted in cfg_clk cycles for the register-port reset and in
  // clk cycles from the rise of reg_req for the others. The access before
  // the read leaves the SCRATCH value in the core's holding register, so a
  // read that returns it, or 0, has lost its data. A write takes effect
  // before or after a core reset.
  task automatic reset_in_transfer(input int which, input bit write, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [7:0] address;
    string what;
    bit completed;
    bit completed_first;
    old_value = 32'hB0F0_0000 | 32'(offset);
    new_value = 32'hAF70_0000 | (32'(offset) << 8);
    address = write ? REG_SCRATCH : REG_ID;
    what = $sformatf("%s in %s cycle %0d of a %s", reset_name(which), which == RESET_CFG ? "cfg_clk" : "clk",
                     offset, write ? "write" : "read");
    reg_write(REG_SCRATCH, old_value);
    reg_expect(REG_SCRATCH, old_value, what);

    fork
      reg_transfer(write, address, new_value, data, completed);
      begin
        if (which == RESET_CFG) begin
          repeat (offset)
            @(cfg_drive);
          pulse_cfg_reset();
        end else begin
          wait (reg_req);
          repeat (offset)
            @(clk_drive);
          if (which == RESET_CORE)
            pulse_core_reset();
          else
            pulse_both_resets();
        end
      end
    join

    // The requester repeats an abandoned transfer at once
    completed_first = completed;
    if (!completed) begin
      if (which == RESET_CORE)
        fail($sformatf("%s: transfer abandoned", what));
      reg_transfer(write, address, new_value, data, completed);
      if (!completed)
        fail($sformatf("%s: repeated transfer abandoned", what));
    end
    if (!write && data !== ID_VALUE)
      fail($sformatf("%s: read of ID returned %08h%s", what, data,
                     data == old_value ? ", the data of the access before" : ""));

    // What SCRATCH holds afterwards
    reg_read(REG_SCRATCH, data);
    if (!write) begin
      if (data !== (which == RESET_CFG ? old_value : 32'h0))
        fail($sformatf("%s: SCRATCH reads %08h afterwards", what, data));
    end else if (which == RESET_CFG) begin
      if (data !== new_value)
        fail($sformatf("%s: SCRATCH reads %08h after the write", what, data));
    end else if (which == RESET_BOTH) begin
      if (data !== (completed_first ? 32'h0 : new_value))
        fail($sformatf("%s: SCRATCH reads %08h after the write", what, data));
    end else begin
      if (data !== new_value && data !== 32'h0)
        fail($sformatf("%s: SCRATCH reads %08h after the write", what, data));
    end
    reg_expect(REG_ID, ID_VALUE, what);
  endtask

  task automatic sweep_resets_in_transfers(input int which);
    int cycles;
    int last;
    measure_transfer(cycles);
    last = cycles + 3;
    if (which != RESET_CFG)
      last = last * CFG_PERIOD_PS / clk_period_ps;
    for (int offset = 0; offset <= last; offset++) begin
      reset_in_transfer(which, 1'b0, offset);
      reset_in_transfer(which, 1'b1, offset);
    end
  endtask

  // ----------------------------------------------------------------------
  // Events held in every cycle
  // ----------------------------------------------------------------------

  // A zero-radius arc waits at the output with m_axis_tready low, and a
  // clamped path is open after its first beat with nothing more on offer,
  // so that both counters count in every cycle.
  logic [129:0] held_beats [$];

  function automatic void offer_events();
    rx_mode = RX_COLLECT;
    rx_stall = 1'b1;
    rx_queue.delete();
    push_dot(32'd41, 32'd42);
    push_clamped_path();
    held_beats.delete();
    repeat (2)
      held_beats.push_front(tx_queue.pop_back());
  endfunction

  task automatic hold_events(input string what);
    int cycles;
    if (!tx_done())
      fatal($sformatf("%s: beats on offer before the events are set up", what));
    offer_events();
    cycles = 0;
    while (!(tx_done() && m_axis_tvalid)) begin
      @(clk_sample);
      cycles++;
      if (cycles > 20000)
        fatal($sformatf("%s: no word waiting at the output", what));
    end
    repeat (random_range(10, 60))
      @(clk_drive);
  endtask

  task automatic release_events(input string what);
    foreach (held_beats[i])
      tx_queue.push_back(held_beats[i]);
    rx_stall = 1'b0;
    expect_dot(32'd41, 32'd42, what);
    expect_clamped_path(what);
    wait_idle(what);
  endtask

  // A read in the first cfg_clk cycle after the reset, first of one counter
  // and then of the other. The core reset ends both events, so the records
  // are offered again at once after it.
  task automatic events_across_reset(input int which);
    string what;
    for (int first = 0; first < 2; first++) begin
      what = $sformatf("%s with events held, register %02h read first", reset_name(which), EVENT_ADDRESS[first]);
      hold_events(what);
      if (which == RESET_CORE) begin
        pulse_core_reset();
        offer_events();
      end else begin
        pulse_cfg_reset();
      end
      check_event_counter(first, 1'b0, what);
      check_event_counter(1 - first, 1'b0, what);
      release_events(what);
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets after random traffic
  // ----------------------------------------------------------------------

  bit random_registers_stop;
  bit random_registers_running;
  logic [31:0] scratch_written;
  logic [31:0] scratch_cut;

  // A write cut by a register-port reset may still be performed by the core.
  // A counter read across the start of a core reset may return the count
  // from before the reset, so such a read is not bounded.
  task automatic random_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] address;
    bit completed;
    random_registers_running = 1'b1;
    while (!random_registers_stop) begin
      address = chance(30) ? REG_SCRATCH : 8'(random_range(0, 31));
      if (address == REG_SCRATCH && chance(50)) begin
        value = random32();
        reg_transfer(1'b1, address, value, data, completed);
        if (completed)
          scratch_written = value;
        else
          scratch_cut = value;
      end else begin
        reg_transfer(1'b0, address, 32'h0, data, completed);
        if (completed && address == REG_ID && data !== ID_VALUE)
          fail($sformatf("ID reads %08h during random traffic", data));
        if (completed && !register_mapped(address) && data !== 32'h0)
          fail($sformatf("unmapped register %02h reads %08h during random traffic", address, data));
        if (completed && reg_ack_resets == reg_request_resets
            && (address == REG_OUTPUT_STALLS || address == REG_INPUT_WAITS))
          check_event_value(address == REG_OUTPUT_STALLS ? EVENT_STALL : EVENT_WAIT, data, 1'b0,
                            "event counter during random traffic");
      end
    end
    random_registers_running = 1'b0;
  endtask

  // Random records with a random output rate, then a reset while they are in
  // flight. The sender finishes the beat on offer, so a record cut by the
  // reset can leave one beat after it, which the reader drops once.
  task automatic reset_after_garbage(input int which, input string what);
    bit left_over;
    rx_mode = RX_IGNORE;
    rx_ready_percent = 60;
    tx_gap_percent = 20;
    random_registers_stop = 1'b0;
    if (which == RESET_BOTH)
      fork
        random_registers();
      join_none
    push_garbage(random_range(30, 80));
    repeat (random_range(50, 800))
      @(clk_drive);
    tx_hold = 1'b1;
    repeat (random_range(0, 40))
      @(clk_drive);
    @(clk_drive);
    left_over = s_axis_tvalid && !tx_taken;
    if (left_over)
      while (tx_queue.size() > 1)
        void'(tx_queue.pop_back());
    else
      tx_queue.delete();
    random_registers_stop = 1'b1;
    if (which == RESET_CORE)
      pulse_core_reset();
    else
      pulse_both_resets();

    // The beat may still have been taken before the reset acted
    left_over = s_axis_tvalid && !tx_taken;
    tx_hold = 1'b0;
    rx_ready_percent = 100;
    tx_gap_percent = 0;
    rx_mode = RX_COLLECT;
    rx_queue.delete();
    while (random_registers_running)
      @(cfg_sample);

    // Cleared counters and sequence numbers
    reg_expect(REG_ID, ID_VALUE, $sformatf("first access after %s", what));
    if (which == RESET_BOTH)
      reg_expect(REG_SCRATCH, 32'h0, what);
    check_cleared(left_over ? 1 : 0, !left_over, what);
    reg_expect(REG_LATENCY_MIN, ALL_ONES, what);
    push_dot(32'd333, 32'd444);
    expect_dot(32'd333, 32'd444, $sformatf("first record after %s", what));
    wait_idle(what);
    expected_counters = '{32'd1, 32'd1, left_over ? 32'd1 : 32'd0, 32'd0, 32'd0, 32'd0, 32'd2};
    check_counters(what);
    reg_expect(REG_ARC_ISSUE_SPAN, 32'((2 + arc_lanes - 1) / arc_lanes - 1), what);
    if (rx_queue.size() != 0)
      fail($sformatf("%s: %0d output words left over", what, rx_queue.size()));
  endtask

  // Register-port reset alone after random records and register traffic.
  // The core goes on untouched: its counters, the records in flight and
  // the output sequence numbers run on.
  task automatic cfg_reset_after_garbage();
    logic [31:0] data;
    logic [31:0] headers;
    rx_mode = RX_IGNORE;
    rx_ready_percent = 60;
    tx_gap_percent = 20;
    tx_spaced = 1'b1;
    random_registers_stop = 1'b0;
    scratch_written = 32'h0;
    scratch_cut = 32'h0;
    fork
      random_registers();
    join_none
    push_garbage(random_range(30, 80));
    repeat (random_range(50, 800))
      @(clk_drive);
    random_registers_stop = 1'b1;
    pulse_cfg_reset();
    reg_expect(REG_ID, ID_VALUE, "first access after a cfg_clk reset in random traffic");
    while (random_registers_running)
      @(cfg_sample);
    reg_read(REG_SCRATCH, data);
    if (data !== scratch_written && data !== scratch_cut)
      fail($sformatf("SCRATCH reads %08h after a cfg_clk reset in random traffic, last writes %08h and %08h",
                     data, scratch_written, scratch_cut));

    // A last record ends any record that the random ones left open
    rx_ready_percent = 100;
    tx_gap_percent = 0;
    push_dot(32'd777, 32'd888);
    wait_tx_done(100000);
    wait_idle("cfg_clk reset in random traffic");
    check_event_counters(1'b1, "cfg_clk reset in random traffic");
    tx_spaced = 1'b0;
    reg_read(REG_RECORDS_OUT, headers);
    if (headers != 32'(rx_headers) || headers == 32'h0)
      fail($sformatf("RECORDS_OUT reads %0d after a cfg_clk reset, %0d headers received", headers, rx_headers));
    rx_mode = RX_COLLECT;
    rx_queue.delete();
    push_dot(32'd555, 32'd666);
    expect_dot(32'd555, 32'd666, "record after a cfg_clk reset in random traffic");
    wait_idle("record after a cfg_clk reset in random traffic");
    reg_expect(REG_RECORDS_OUT, headers + 32'd1, "RECORDS_OUT after a cfg_clk reset in random traffic");
    rx_mode = RX_IGNORE;
  endtask

  // Both resets from time 0 for their minimum length, released together at
  // a clk drive point. A beat and a register access are offered in the
  // first cycle of each clock after the release.
  task automatic minimum_power_up();
    realtime release_time;
    release_time = core_reset_length_ps() / 1000.0;
    while ($realtime < release_time)
      @(clk_drive);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    receiver_after_core_reset();
    $display("INFO both resets released at %0.3f ns after the power-up", $realtime);
    rx_mode = RX_COLLECT;
    rx_ready_percent = 100;
    push_dot(32'd1357, 32'd2468);
    reg_expect(REG_ID, ID_VALUE, "first access after the minimum power-up reset");
    expect_dot(32'd1357, 32'd2468, "first record after the minimum power-up reset");
    wait_idle("minimum power-up reset");
    reg_expect(REG_SCRATCH, 32'h0, "after the minimum power-up reset");
    reg_expect(REG_PATH_ISSUE_SPAN, 32'h0, "after the minimum power-up reset");
    reg_expect(REG_LATENCY_MIN, ALL_ONES, "after the minimum power-up reset");
    reg_expect(REG_LATENCY_MAX, 32'h0, "after the minimum power-up reset");
    expected_counters = '{32'd1, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd2};
    check_counters("after the minimum power-up reset");
    rx_mode = RX_IGNORE;
  endtask

  // Core reset during a path whose later point beats read as a valid arc
  // record: the reader must drop them instead of emitting that arc.
  task automatic false_arc_after_reset();
    rx_mode = RX_COLLECT;
    rx_ready_percent = 100;
    rx_queue.delete();
    path_x[0] = 32'd100;
    path_y[0] = 32'd100;
    path_x[1] = 32'd200;
    path_y[1] = 32'd100;
    path_x[2] = {16'h0, TYPE_ARC};
    path_y[2] = -32'sd7000;
    path_x[3] = 32'd9000;
    path_y[3] = F_ZERO;
    path_x[4] = 32'h0012_3456;
    path_y[4] = 32'h0000_4000;
    path_x[5] = F_ONE;
    path_y[5] = 32'd0;
    push_path(6, 1'b0, F_HUNDRED, F_TWO, F_ZERO, F_ZERO);
    void'(tx_queue.pop_back());
    void'(tx_queue.pop_back());
    wait_tx_done(10000);
    repeat (20)
      @(clk_drive);
    pulse_core_reset();
    tx_queue.push_back({2'b00, path_y[3], path_x[3], path_y[2], path_x[2]});
    tx_queue.push_back({2'b01, path_y[5], path_x[5], path_y[4], path_x[4]});
    push_dot(32'd300, 32'd400);
    reg_expect(REG_ID, ID_VALUE, "first access after core reset in a path");
    expect_dot(32'd300, 32'd400, "record after core reset in a path");
    wait_idle("core reset in a path");
    if (rx_queue.size() != 0)
      fail("core reset in a path: extra output record");
    expected_counters = '{32'd1, 32'd1, 32'd1, 32'd0, 32'd0, 32'd0, 32'd2};
    check_counters("core reset in a path");
  endtask

  // Core reset with input and output both inside a record. The sender goes
  // on with its record and then sends the whole case again, which must come
  // out exactly as from a fresh block.
  task automatic core_reset_mid_traffic();
    bit found;
    int cycles;
    pulse_core_reset();
    rx_mode = RX_COMPARE;
    exp_index = 0;
    rx_ready_percent = 70;
    tx_gap_percent = 10;
    push_case(0, in_count);
    found = 1'b0;
    for (int tries = 0; tries < 200 && !found; tries++) begin
      cycles = 0;
      while (!(rx_in_record && rx_words_left >= 4)) begin
        @(clk_drive);
        cycles++;
        if (cycles > 100000 || tx_done())
          fatal("traffic never left an output record half sent");
      end
      rx_stall = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 300 && !found; wait_cycles++) begin
        @(clk_drive);
        found = tx_record_left() >= 5;
      end
      if (!found) begin
        rx_stall = 1'b0;
        repeat (random_range(1, 60))
          @(clk_drive);
      end
    end
    if (!found)
      fatal("traffic never had input and output both inside a record");
    $display("INFO core reset with %0d beats of the input record and %0d output words of record %0d left",
             tx_record_left(), rx_words_left, rx_records);
    while (tx_queue.size() > tx_record_left())
      void'(tx_queue.pop_back());
    push_case(0, in_count);
    pulse_core_reset();
    exp_index = 0;
    rx_stall = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "first access after core reset in traffic");
    wait_tx_done(in_count * 200 + 100000);
    wait_compared(out_count * 20 + 100000);
    wait_idle("traffic after core reset");
    expect_case_counters(1);
    check_counters("traffic after core reset");
    vertices_issued = cnt_mem[5] != 0;
  endtask

  task automatic test_core_reset();
    load_case("traffic");
    set_watchdog(1000.0 + in_count * 0.1 + out_count * 0.02);
    initial_reset();
    reg_read(REG_ARC_LANES, arc_lanes);
    reset_after_garbage(RESET_CORE, "core reset after random traffic");
    events_across_reset(RESET_CORE);
    sweep_resets_in_transfers(RESET_CORE);
    false_arc_after_reset();
    core_reset_mid_traffic();
    final_checks();
  endtask

  // Register-port resets while the core carries the case, which must pass
  // untouched. The case is sent again as long as the resets go on, and the
  // sequence numbers of each copy follow on from the one before.
  task automatic test_cfg_reset();
    bit resets_done;
    int copies;
    load_case("traffic");
    set_watchdog(1000.0 + in_count * 0.4 + out_count * 0.08);
    initial_reset();
    cfg_reset_after_garbage();
    events_across_reset(RESET_CFG);
    for (int a = 8'h08; a <= 8'h17; a++)
      if (register_clears(8'(a)))
        reg_write(8'(a), random32());

    // The case runs on with its sequence numbers after those of the records before
    rx_mode = RX_COMPARE;
    exp_index = 0;
    exp_sequence_offset = 32'(rx_headers);
    rx_ready_percent = 80;
    tx_gap_percent = 30;
    resets_done = 1'b0;
    copies = 1;
    push_case(0, in_count);
    fork
      while (!resets_done) begin
        @(clk_drive);
        if (tx_queue.size() < 8 && !resets_done) begin
          push_case(0, in_count);
          exp_copies_left++;
          copies++;
        end
      end
    join_none
    sweep_resets_in_transfers(RESET_CFG);
    repeat (4) begin
      repeat (random_range(1, 200))
        @(clk_drive);
      pulse_cfg_reset();
      reg_expect(REG_ID, ID_VALUE, "first access after cfg_clk reset");
    end
    resets_done = 1'b1;
    $display("INFO %0d copies of the case sent during the resets", copies);
    wait_tx_done(copies * in_count * 200 + 100000);
    wait_compared(copies * out_count * 20 + 100000);
    wait_idle("traffic with cfg_clk resets");
    for (int i = 0; i < 7; i++)
      expected_counters[i] = cnt_mem[i] * 32'(copies);
    check_counters("traffic with cfg_clk resets");
    vertices_issued = cnt_mem[5] != 0;
    final_checks();
  endtask

  task automatic test_both_resets();
    load_case("traffic");
    set_watchdog(1000.0 + in_count * 0.1 + out_count * 0.02);
    minimum_power_up();
    reg_read(REG_ARC_LANES, arc_lanes);
    reset_after_garbage(RESET_BOTH, "both resets after random traffic");
    sweep_resets_in_transfers(RESET_BOTH);

    // Traffic and registers afterwards
    check_reset_values("after the last pair of resets");
    rx_mode = RX_COMPARE;
    exp_index = 0;
    rx_ready_percent = 85;
    tx_gap_percent = 5;
    push_case(0, in_count);
    wait_tx_done(in_count * 200 + 100000);
    wait_compared(out_count * 20 + 100000);
    wait_idle("traffic after both resets");
    expect_case_counters(0);
    check_counters("traffic after both resets");
    vertices_issued = cnt_mem[5] != 0;
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: test mode
  // ----------------------------------------------------------------------

  // Read of ID held with reg_ack high until the caller lets it go
  task automatic hold_read();
    int cycles;
    reg_busy = 1'b1;
    @(cfg_drive);
    reg_we    = 1'b0;
    reg_addr  = REG_ID;
    reg_wdata = random32();
    reg_req   = 1'b1;
    cycles = 0;
    do begin
      @(cfg_sample);
      cycles++;
      if (cycles > REG_TIMEOUT)
        fatal("no acknowledge for the held read of ID");
    end while (!reg_ack);
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("held read of ID returned %08h", reg_rdata));
  endtask

  task automatic drop_request();
    @(cfg_drive);
    reg_req  = 1'b0;
    reg_busy = 1'b0;
  endtask

  // Core reset with a word waiting at the output and the reader ready. The
  // pin acts at the next clk edge, two edges before a synchronizer would.
  task automatic core_reset_at_once();
    realtime fall;
    int cycles;
    rx_mode = RX_COLLECT;
    rx_stall = 1'b1;
    rx_queue.delete();
    push_dot(32'd55, 32'd66);
    cycles = 0;
    while (!(m_axis_tvalid && s_axis_tready && tx_done())) begin
      @(clk_sample);
      cycles++;
      if (cycles > 20000)
        fatal("test mode: no output word waiting with the input ready");
    end
    @(clk_drive);
    rst_n = 1'b0;
    fall = $realtime;
    @(clk_sample);
    @(clk_sample);
    if (s_axis_tready)
      fail("test mode: s_axis_tready high in the cycle after rst_n fell");
    if (m_axis_tvalid)
      fail("test mode: m_axis_tvalid high in the cycle after rst_n fell");
    #(core_reset_length_ps() / 1000.0 - ($realtime - fall));
    rst_n = 1'b1;
    receiver_after_core_reset();
    vertices_issued = 1'b0;
    rx_stall = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "first access after core reset in test mode");
    check_cleared(0, 1'b1, "core reset in test mode");
    if (rx_queue.size() != 0)
      fail($sformatf("test mode: %0d words of the record cut by the reset came out", rx_queue.size()));
    push_dot(32'd77, 32'd88);
    expect_dot(32'd77, 32'd88, "record after core reset in test mode");
    wait_idle("core reset in test mode");
  endtask

  // Register-port reset during a held read: reg_ack falls at the first
  // cfg_clk edge, and the core keeps its registers.
  task automatic cfg_reset_at_once();
    reg_write(REG_SCRATCH, 32'h7E57_0001);
    hold_read();
    @(cfg_drive);
    cfg_rst_n = 1'b0;
    @(cfg_sample);
    @(cfg_sample);
    if (reg_ack)
      fail("test mode: reg_ack high in the cfg_clk cycle after cfg_rst_n fell");
    drop_request();
    #(RESET_MIN_PS / 1000.0 - CFG_PERIOD_PS / 1000.0);
    @(cfg_drive);
    cfg_rst_n = 1'b1;
    reg_expect(REG_SCRATCH, 32'h7E57_0001, "first access after cfg_clk reset in test mode");
  endtask

  // Core reset during a held read: reg_ack falls at the first cfg_clk edge
  // after rst_n. The pin falls well clear of a cfg_clk edge.
  task automatic core_reset_in_held_read();
    realtime fall;
    hold_read();
    @(cfg_drive);
    @(clk_drive);
    rst_n = 1'b0;
    fall = $realtime;
    @(posedge cfg_clk);
    @(cfg_sample);
    if (reg_ack)
      fail("test mode: reg_ack high in the cfg_clk cycle after rst_n fell");
    drop_request();
    #(core_reset_length_ps() / 1000.0 - ($realtime - fall));
    @(clk_drive);
    rst_n = 1'b1;
    receiver_after_core_reset();
    vertices_issued = 1'b0;
    reg_expect(REG_SCRATCH, 32'h0, "first access after core reset in a held read");
  endtask

  // Scan test mode with scan_en low: the reset pins bypass their
  // synchronizers and traffic runs as in functional mode.
  task automatic test_test_mode();
    load_case("traffic");
    set_watchdog(1000.0 + in_count * 0.2 + out_count * 0.04);
    test_mode = 1'b1;
    initial_reset();
    reg_expect(REG_ID, ID_VALUE, "first access in test mode");
    check_reset_values("test mode");
    reg_read(REG_ARC_LANES, arc_lanes);

    core_reset_at_once();
    cfg_reset_at_once();
    core_reset_in_held_read();

    // The case with back-pressure and a register-port reset on the way
    rx_mode = RX_COMPARE;
    exp_index = 0;
    rx_ready_percent = 80;
    tx_gap_percent = 20;
    push_case(0, in_count);
    fork
      begin
        wait_tx_done(in_count * 200 + 100000);
        wait_compared(out_count * 20 + 100000);
      end
      begin
        repeat (random_range(200, 1500))
          @(clk_drive);
        pulse_cfg_reset();
      end
    join
    wait_idle("traffic in test mode");
    expect_case_counters(0);
    check_counters("traffic in test mode");

    // Core reset inside a record, then the case again
    core_reset_mid_traffic();
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: datapath clock gate
  // ----------------------------------------------------------------------

  // Windows in which the datapath clock must stop or run. The ports show
  // no difference, so the probes of a local build judge the gate's output
  // in these windows.
  localparam int GATE_FREE    = 0;
  localparam int GATE_STOPPED = 1;
  localparam int GATE_RUNNING = 2;

  int gate_expect;
  int gate_windows;

  task automatic gate_window(input int expect_gate, input logic test, input logic shift, input string what);
    @(clk_drive);
    test_mode = test;
    scan_en   = shift;
    repeat (4)
      @(clk_drive);
    gate_expect = expect_gate;
    repeat (200)
      @(clk_drive);
    gate_expect = GATE_FREE;
    gate_windows++;
    $display("INFO %0.3f ns: gate window, %s", $realtime, what);
  endtask

  // Records with the gate held open by scan_en must come out as with the
  // gate working.
  task automatic test_clock_gate();
    set_watchdog(200.0);
    initial_reset();
    rx_mode = RX_COLLECT;
    rx_ready_percent = 100;
    push_clamped_path();
    expect_clamped_path("path before the idle windows");
    wait_idle("path before the idle windows");

    gate_window(GATE_STOPPED, 1'b0, 1'b0, "idle, functional mode");
    gate_window(GATE_RUNNING, 1'b1, 1'b1, "idle, test_mode and scan_en high");
    gate_window(GATE_STOPPED, 1'b1, 1'b0, "idle, test_mode high and scan_en low");
    gate_window(GATE_RUNNING, 1'b0, 1'b1, "idle, scan_en high alone");

    @(clk_drive);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    push_clamped_path();
    push_dot(32'd123, 32'd456);
    push_clamped_path();
    expect_clamped_path("first path with scan_en high");
    expect_dot(32'd123, 32'd456, "arc with scan_en high");
    expect_clamped_path("second path with scan_en high");
    wait_idle("records with scan_en high");

    gate_window(GATE_STOPPED, 1'b0, 1'b0, "idle again, functional mode");
    push_clamped_path();
    expect_clamped_path("path after the windows");
    wait_idle("path after the windows");
    if (gate_windows != 5)
      fail($sformatf("%0d of 5 gate windows run", gate_windows));
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    string test;
    int seed;
    rst_n           = 1'b0;
    cfg_rst_n       = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 16'h0;
    gate_expect     = GATE_FREE;
    gate_windows    = 0;
    error_count     = 0;
    vertices_issued = 1'b0;
    arc_lanes       = 32'd1;
    random_registers_stop    = 1'b0;
    random_registers_running = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 32'h0)
      random_state = 32'h1;
    test = "";
    void'($value$plusargs("test=%s", test));
    $display("INFO test %s, seed %0d, clk period %0d ps", test, seed, clk_period_ps);
    case (test)
      "workload":     test_workload();
      "random_paths": run_case("random_paths", 1'b0, 1'b0);
      "joins":        run_case("joins", 1'b0, 1'b0);
      "arcs":         run_case("arcs", 1'b0, 1'b0);
      "framing":      run_case("framing", 1'b1, 1'b1);
      "records":      test_records();
      "backpressure": run_case("traffic", 1'b1, 1'b0);
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "both_resets":  test_both_resets();
      "test_mode":    test_test_mode();
      "clock_gate":   test_clock_gate();
      default:        fatal($sformatf("unknown test '%s'", test));
    endcase
  end

endmodule
