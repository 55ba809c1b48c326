`timescale 1ns/1ps

module aec_tb;

  // LIMITS
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BEATS = 40960;
  localparam int FRAME_OUT_BEATS = 512;
  localparam int PACKET_BEATS = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int WAKE_SAMPLES = 9;              // 8 cycles, seen one sample later
  localparam int CLEAR_WAKE_SAMPLES = 300;      // drain, clear pass and wake, with margin
  localparam int LATE_BEATS = 24;               // FIFO and one bin pair still in the egress
  localparam int CSR_TIMEOUT = 400;
  localparam int QUIET_LIMIT = 20000;
  localparam int MAX_FAILS = 20;
  localparam int STEADY_CYCLES = 6;             // multicycle 6/5 from scan_en, test_mode and rst_n
  localparam int BURST_MAX = 8;
  localparam int DROP_RISE_SAMPLES = 4;         // looser than the interface, which takes a dropped packet at its channel's rate
  localparam int COPY_FRAMES = 3;               // frames of a copy cycle trial, from the clear pass
  localparam int COPY_EARLIEST = -9;            // offset at which the block leaves idle before the write is sampled
  localparam longint COPY_LEAD_PS = 40000;
  localparam longint EDGE_MARGIN_PS = 100;
  localparam longint REG_PERIOD_PS = 4000;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_MU = 16'h0008;
  localparam logic [15:0] ADDR_DELTA = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_FRAMES = 16'h0018;
  localparam logic [15:0] ADDR_EPOW = 16'h0020;

  localparam logic [31:0] ID_VALUE = 32'h4145_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] MU_RESET = 32'h0000_4000;
  localparam logic [31:0] DELTA_RESET = 32'h0010_0000;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0001;

  // CSR OWNERS
  localparam int OWNER_MAIN = 1;
  localparam int OWNER_CHECKER = 2;
  localparam int OWNER_SIDE = 3;

  // FRAME STYLES
  localparam int SEQUENTIAL = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int STAGGERED = 2;

  // BEAT KINDS
  localparam int KIND_REFERENCE = 0;
  localparam int KIND_MICROPHONE = 1;
  localparam int KIND_DROPPED = 2;

  typedef enum int {SOURCE_OFF, SOURCE_VECTORS, SOURCE_RANDOM} source_mode_t;
  typedef enum int {SINK_CHECK, SINK_FREE, SINK_RECORD} sink_mode_t;
  typedef enum int {COPY_MIXED, COPY_OLD, COPY_NEW} copy_outcome_t;
  typedef enum int {CSR_IDLE, CSR_WAIT_ACK, CSR_HOLD, CSR_WAIT_DROP} csr_state_t;

  // DUT
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [63:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic csr_ack;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  aec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_ack       (csr_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  int reset_pulse = 0;
  real period_ns = 0.889;
  longint cycle_budget = 100000;
  logic [31:0] rng_state = 32'h1234_5678;
  int fail_count = 0;
  bit stopped = 0;

  // VECTORS
  string case_name = "";
  logic [31:0] count_mem [0:2];
  logic [159:0] frame_mem [0:MAX_FRAMES-1];
  logic [71:0] in_mem [0:MAX_BEATS-1];
  logic [71:0] out_mem [0:MAX_BEATS-1];
  logic [31:0] epow_mem [0:8*MAX_FRAMES-1];
  logic [31:0] status_mem [0:2*MAX_FRAMES-1];
  int frame_count = 0;
  int in_total = 0;
  int out_total = 0;
  int frame_first [MAX_FRAMES];                 // first beat of the frame's segment, idle drops included
  int frame_beats [MAX_FRAMES];
  int frame_start [MAX_FRAMES];                 // first beat of the frame's channel 0 packet
  int frame_base [MAX_FRAMES];                  // first frame after the last core reset
  bit frame_early [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];                   // a core reset cuts a frame ahead of this one
  int beat_frame [MAX_BEATS];
  int beat_kind [MAX_BEATS];
  bit beat_closes_frame [MAX_BEATS];
  bit beat_first [MAX_BEATS];
  bit beat_last [MAX_BEATS];
  bit beat_idle [MAX_BEATS];
  bit beat_cut [MAX_BEATS];

  // TIME BASE
  longint cycle = 0;
  longint reg_cycle = 0;
  longint core_period_ps = 889;
  longint core_low_ps = 445;
  longint reg_phase_ps = 0;
  longint last_progress = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  realtime core_fall_time = 0.0;
  int reg_low_edges = 0;
  int core_fall_reg_edges = 0;
  int core_rise_reg_edges = 1000;
  bit core_armed = 0;
  bit reg_armed = 0;

  // RESET CONTROL
  int core_reset_length = 2 * CORE_RESET_CYCLES;
  int core_reset_next = CORE_RESET_CYCLES;
  int reg_reset_length = 2 * REG_RESET_CYCLES;
  bit core_reset_request = 0;
  bit reg_reset_request = 0;
  bit both_reset_request = 0;
  int core_resets = 0;
  int reg_resets = 0;
  longint core_assert_cycle = 0;
  longint core_release_cycle = 0;
  bit core_trigger_armed = 0;
  bit core_trigger_started = 0;
  int core_trigger_left = 0;
  bit reg_trigger_armed = 0;
  bit reg_trigger_started = 0;
  bit reg_trigger_both = 0;
  int reg_trigger_left = 0;
  source_mode_t plan_source = SOURCE_OFF;
  sink_mode_t plan_sink = SINK_FREE;
  int resume_frame = -1;
  bit core_trigger_on_raise = 0;
  bit core_trigger_on_ack = 0;
  int core_trigger_item = 0;

  // INPUT STREAM
  source_mode_t source_mode = SOURCE_OFF;
  int source_next = 0;
  int source_permit = 0;
  bit source_offered = 0;
  bit source_taken = 0;
  bit source_gap_drawn = 0;
  int source_gap = 0;
  bit source_force = 0;
  int source_stall_percent = 0;
  int source_long_permille = 0;
  int source_long_min = 0;
  int source_long_max = 0;
  int random_left = 0;
  logic [3:0] random_channel = '0;
  bit fullrate = 0;
  int previous_kind = -1;
  bit previous_last = 0;
  longint previous_accept = 0;

  // INPUT CHECKS
  bit in_capture = 0;
  int capture_frame = 0;
  bit packet_open = 0;
  int offer_samples = 0;
  int rise_samples = 1;
  int ready_low_left = 0;
  int ready_high_countdown = 0;
  bit idle_known = 0;
  bit wake_pending = 0;
  int wake_samples = 0;
  bit post_reset_wake = 0;
  longint post_reset_ready_cycle = 0;
  int in_started = 0;
  int in_done = 0;
  longint in_last_cycle [MAX_FRAMES];
  longint offer_cycle [MAX_FRAMES];             // cycle in which the frame's channel 0 packet is first offered

  // OUTPUT STREAM
  sink_mode_t sink_mode = SINK_FREE;
  int sink_next = 0;
  int sink_limit = 0;
  int sink_stall_percent = 0;
  int sink_long_permille = 0;
  int sink_long_min = 0;
  int sink_long_max = 0;
  int sink_hold_low = 0;
  int sink_trickle_permille = 0;
  int sink_trickle_rounds = 0;
  int sink_take = 0;
  bit sink_waiting = 0;
  int sink_wait_resets = 0;
  logic [68:0] sink_held = '0;
  int out_done = 0;
  longint out_last_cycle [MAX_FRAMES];
  logic [68:0] record_mem [0:MAX_BEATS-1];

  // REGISTER PORT
  csr_state_t csr_state = CSR_IDLE;
  int csr_owner = 0;
  int csr_depth = 0;
  bit command_pending = 0;
  bit command_done = 0;
  bit command_write = 0;
  bit command_wait_core = 0;
  bit command_abandoned = 0;
  logic [15:0] command_addr = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] command_rdata = '0;
  int command_acks = 0;
  int command_wait = 0;
  int command_hold = 0;
  longint command_raise_cycle = 0;
  longint command_ack_cycle = 0;
  longint command_done_cycle = 0;
  longint command_raise_reg = 0;
  longint command_ack_reg = 0;
  longint command_done_reg = 0;
  bit csr_raised_now = 0;
  bit ack_before = 0;
  int burst_size = 0;
  int burst_index = 0;
  bit burst_write [BURST_MAX];
  logic [15:0] burst_addr [BURST_MAX];
  logic [31:0] burst_wdata [BURST_MAX];
  logic [31:0] burst_rdata [BURST_MAX];
  int burst_acks [BURST_MAX];
  realtime burst_raise_time [BURST_MAX];
  realtime burst_ack_time [BURST_MAX];
  int hold_item = -1;                           // burst item whose request is held hold_cycles after csr_ack
  int hold_cycles = 0;

  // FRAME CHECKS
  bit checker_on = 0;
  int frames_checked = 0;
  int registers_ready = 0;

  // RANDOM NUMBERS
  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // REPORTING
  // Nothing is printed once the run has stopped, because processes still run to the end of the time step.
  function automatic void fail(string message);
    if (stopped) return;
    fail_count++;
    $display("BENCH FAIL: %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (fail_count >= MAX_FAILS) begin
      stopped = 1;
      $display("BENCH FAIL: %s stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  function automatic void abort_run(string message);
    fail(message);
    if (stopped) return;
    stopped = 1;
    $display("BENCH FAIL: %s aborted with %0d failures", test_name, fail_count);
    $finish;
  endfunction

  // VECTOR FILES
  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [31:0] frame_ctrl(int k);
    return frame_mem[k][159:128];
  endfunction

  function automatic logic [31:0] frame_mu(int k);
    return frame_mem[k][127:96];
  endfunction

  function automatic logic [31:0] frame_delta(int k);
    return frame_mem[k][95:64];
  endfunction

  function automatic logic [3:0] frame_index(int k);
    return 4'((k - frame_base[k]) % 16);
  endfunction

  // Kinds of the beats from first to last, as the block aligns them. Before channel 0 the packets are dropped in
  // idle. A cut is a frame that a core reset ends, so it starts at channel 0 and never closes.
  function automatic int mark_packets(int k, int first, int last, bit cut, output int start);
    bit [15:0] seen;
    bit open;
    bit idle;
    int channel;
    int packet_beat;
    int packets;
    seen = '0;
    open = 0;
    idle = 0;
    channel = 0;
    packet_beat = 0;
    packets = 0;
    start = -1;
    for (int i = first; i <= last; i++) begin
      beat_first[i] = !open;
      if (!open) begin
        channel = int'(in_mem[i][67:64]);
        open = 1;
        packet_beat = 0;
        idle = (packets == 0 && channel != 0);
        if (!idle) begin
          if (channel == 0 && packets > 0) return -1;
          if (channel == 0) start = i;
          packets++;
          if (channel <= 9 && !seen[channel]) seen[channel] = 1;
          else channel = -1;
        end
      end
      beat_frame[i] = k;
      beat_cut[i] = cut;
      beat_idle[i] = idle;
      beat_last[i] = in_mem[i][68];
      beat_closes_frame[i] = !cut && i == last;
      if (idle || channel < 0 || packet_beat >= PACKET_BEATS)
        beat_kind[i] = KIND_DROPPED;
      else if (channel <= 1)
        beat_kind[i] = KIND_REFERENCE;
      else
        beat_kind[i] = KIND_MICROPHONE;
      packet_beat++;
      if (in_mem[i][68]) open = 0;
    end
    if (open && !cut) return -1;
    return packets;
  endfunction

  task automatic load_case(string name);
    string folder;
    string names [6];
    int position;
    int packets;
    int start;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    names = '{"count.hex", "frames.hex", "in.hex", "out.hex", "epow.hex", "status.hex"};
    foreach (names[i])
      if (!file_present({folder, names[i]})) begin
        abort_run($sformatf("vector file %s%s cannot be opened", folder, names[i]));
        return;
      end

    // Markers show lines that the files did not fill
    for (int i = 0; i < 3; i++) count_mem[i] = '1;
    for (int i = 0; i < MAX_FRAMES; i++) frame_mem[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) in_mem[i] = {1'b1, 71'b0};
    for (int i = 0; i < MAX_BEATS; i++) out_mem[i] = {1'b1, 71'b0};
    for (int i = 0; i < 8 * MAX_FRAMES; i++) epow_mem[i] = '1;
    for (int i = 0; i < 2 * MAX_FRAMES; i++) status_mem[i] = '1;

    $readmemh({folder, "count.hex"}, count_mem);
    $readmemh({folder, "frames.hex"}, frame_mem);
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    $readmemh({folder, "epow.hex"}, epow_mem);
    $readmemh({folder, "status.hex"}, status_mem);

    // Sizes
    if (count_mem[0] == 0 || count_mem[0] > MAX_FRAMES) begin
      abort_run($sformatf("%s: frame count %0d is out of range", name, count_mem[0]));
      return;
    end
    if (count_mem[1] == 0 || count_mem[1] >= MAX_BEATS) begin
      abort_run($sformatf("%s: input beat count %0d is out of range", name, count_mem[1]));
      return;
    end
    if (count_mem[2] != FRAME_OUT_BEATS * count_mem[0]) begin
      abort_run($sformatf("%s: output beat count %0d is not 512 per frame", name, count_mem[2]));
      return;
    end
    frame_count = int'(count_mem[0]);
    in_total = int'(count_mem[1]);
    out_total = int'(count_mem[2]);

    position = 0;
    for (int k = 0; k < frame_count; k++) begin
      if (frame_mem[k][31:0] == 0 || frame_mem[k][31:0] > MAX_BEATS || frame_mem[k][63:32] > MAX_BEATS) begin
        abort_run($sformatf("%s: frame %0d has a bad beat count or first beat", name, k));
        return;
      end
      frame_first[k] = int'(frame_mem[k][63:32]);
      frame_beats[k] = int'(frame_mem[k][31:0]);
      if (frame_first[k] < position || (k == 0 && frame_first[k] != 0)) begin
        abort_run($sformatf("%s: frame %0d starts at beat %0d, before the end of the frame ahead of it", name, k,
                            frame_first[k]));
        return;
      end
      frame_cut[k] = frame_first[k] > position;
      frame_base[k] = (k == 0 || frame_cut[k]) ? k : frame_base[k - 1];
      position = frame_first[k] + frame_beats[k];
    end
    if (position != in_total) begin
      abort_run($sformatf("%s: frame beat counts add up to %0d, count.hex gives %0d", name, position, in_total));
      return;
    end
    for (int i = 0; i < in_total; i++)
      if (in_mem[i][71:69] != 0) begin
        abort_run($sformatf("%s: in.hex line %0d is missing or malformed", name, i));
        return;
      end
    if (in_mem[in_total][71:69] == 0) begin
      abort_run($sformatf("%s: in.hex has more lines than count.hex gives", name));
      return;
    end
    for (int i = 0; i < out_total; i++) begin
      if (out_mem[i][71:69] != 0) begin
        abort_run($sformatf("%s: out.hex line %0d is missing or malformed", name, i));
        return;
      end
      if (out_mem[i][67:64] != 4'(2 + i % 8) || out_mem[i][68] != (i % FRAME_OUT_BEATS == FRAME_OUT_BEATS - 1)) begin
        abort_run($sformatf("%s: out.hex line %0d breaks the residual order", name, i));
        return;
      end
    end
    if (out_mem[out_total][71:69] == 0) begin
      abort_run($sformatf("%s: out.hex has more lines than count.hex gives", name));
      return;
    end
    for (int i = 0; i < 8 * frame_count; i++)
      if (epow_mem[i] == '1) begin
        abort_run($sformatf("%s: epow.hex line %0d is missing", name, i));
        return;
      end
    for (int i = 0; i < frame_count; i++)
      if (status_mem[2 * i][31:24] != 0 || status_mem[2 * i + 1][31:4] != 0) begin
        abort_run($sformatf("%s: status.hex entry of frame %0d is missing or malformed", name, i));
        return;
      end

    // Packet bookkeeping
    position = 0;
    for (int k = 0; k < frame_count; k++) begin
      if (frame_cut[k] && mark_packets(k, position, frame_first[k] - 1, 1'b1, start) >= 10) begin
        abort_run($sformatf("%s: the beats cut ahead of frame %0d hold a whole frame", name, k));
        return;
      end
      packets = mark_packets(k, frame_first[k], frame_first[k] + frame_beats[k] - 1, 1'b0, start);
      if (packets < 0 || start < 0) begin
        abort_run($sformatf("%s: frame %0d lacks its channel 0 packet, holds two or ends inside a packet", name, k));
        return;
      end
      frame_start[k] = start;
      frame_early[k] = packets < 10;
      if (frame_early[k] != status_mem[2 * k + 1][3]) begin
        abort_run($sformatf("%s: frame %0d has %0d packets, and status.hex disagrees on EARLY", name, k, packets));
        return;
      end
      if (k > 0 && frame_early[k - 1] && (frame_start[k] != frame_first[k] || frame_cut[k])) begin
        abort_run($sformatf("%s: frame %0d, after an early end, does not open with its channel 0 packet", name, k));
        return;
      end
      position = frame_first[k] + frame_beats[k];
    end
    if (frame_early[frame_count - 1]) begin
      abort_run($sformatf("%s: the last frame ends early, with no channel 0 after it", name));
      return;
    end
    $display("%s: %0d frames, %0d input beats, %0d output beats", name, frame_count, in_total, out_total);
  endtask

  // CLOCKS
  initial begin : core_clock
    real high_ns;
    real low_ns;
    longint period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_period_ps = period_ps;
    core_low_ps = period_ps - period_ps / 2;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The register clock starts at an odd phase that moves with the seed, so the crossings meet clk at many offsets.
  initial begin : register_clock
    int phase_seed;
    int phase_ps;
    reg_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    phase_ps = 1137 + (311 * phase_seed) % 2857;
    reg_phase_ps = phase_ps;
    #(real'(phase_ps) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if ($realtime > core_fall_time) core_low_edges <= core_low_edges + 1;
    end else begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (!reg_rst_n) reg_low_edges <= reg_low_edges + 1;
    if (core_fall_reg_edges < 1000) core_fall_reg_edges <= core_fall_reg_edges + 1;
    if (core_rise_reg_edges < 1000) core_rise_reg_edges <= core_rise_reg_edges + 1;
  end

  // MULTICYCLE INPUTS
  // The constraints relax setup and hold from these inputs (multicycle 6/5), which holds only while each of
  // them, once changed, keeps its value for at least 6 clk cycles.
  int steady_edges [3] = '{STEADY_CYCLES, STEADY_CYCLES, STEADY_CYCLES};
  logic [2:0] steady_value;
  bit steady_started = 0;

  always @(posedge clk) begin
    logic [2:0] now;
    string names [3];
    names = '{"rst_n", "test_mode", "scan_en"};
    now = {scan_en, test_mode, rst_n};
    if (!steady_started) begin
      steady_started = 1;
      steady_value = now;
    end
    for (int i = 0; i < 3; i++) begin
      if (now[i] !== steady_value[i]) begin
        if (steady_edges[i] < STEADY_CYCLES)
          fail($sformatf("%s changed after %0d clk cycles at its value, under the %0d that its multicycle paths assume",
                         names[i], steady_edges[i], STEADY_CYCLES));
        steady_edges[i] = 1;
      end else if (steady_edges[i] < STEADY_CYCLES) begin
        steady_edges[i]++;
      end
    end
    steady_value = now;
  end

  // CORE RESET
  // The frames before resume_frame stay done, and the source carries on from where the reset met it.
  function automatic void assert_core_reset();
    int restart;
    restart = (resume_frame > 0) ? resume_frame : 0;
    rst_n = 1'b0;
    core_fall_time = $realtime;
    core_low_edges = 0;
    core_fall_reg_edges = 0;
    core_resets++;
    core_assert_cycle = cycle;
    in_started = restart;
    in_done = restart;
    out_done = restart;
    frames_checked = restart;
    registers_ready = restart;
    in_capture = 0;
    packet_open = 0;
    offer_samples = 0;
    ready_low_left = 0;
    ready_high_countdown = 0;
    idle_known = 0;
    wake_pending = 0;
    post_reset_wake = 0;
    previous_kind = -1;
    sink_next = restart * FRAME_OUT_BEATS;
    sink_waiting = 0;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    core_high_edges = 0;
    core_rise_reg_edges = 0;
    core_release_cycle = cycle;
    core_armed = 1;
    sink_mode = plan_sink;
    if (resume_frame > 0) begin
      post_reset_wake = 1;
      post_reset_ready_cycle = 0;
      return;
    end
    source_offered = 0;
    source_taken = 0;
    source_gap_drawn = 0;
    source_gap = 0;
    s_axis_tvalid = 1'b0;
    previous_kind = -1;
    source_mode = plan_source;
    random_left = 0;
    if (plan_source == SOURCE_VECTORS) begin
      source_next = 0;
      source_permit = frame_first[0] + frame_beats[0];
      source_force = 1;
      post_reset_wake = 1;
      post_reset_ready_cycle = 0;
    end
  endfunction

  function automatic void core_reset_driver();
    if (core_trigger_armed && (core_trigger_started || (csr_req && !core_trigger_on_raise && !core_trigger_on_ack))) begin
      core_trigger_started = 1;
      if (core_trigger_left == 0) begin
        core_trigger_armed = 0;
        core_reset_request = 1;
      end else begin
        core_trigger_left--;
      end
    end
    // A request waits until rst_n has been high for 6 cycles, which its multicycle paths need.
    if (core_reset_request && rst_n && core_high_edges >= STEADY_CYCLES) begin
      core_reset_request = 0;
      core_reset_length = core_reset_next;
      assert_core_reset();
    end else if (!rst_n && core_low_edges >= core_reset_length) begin
      release_core_reset();
    end
  endfunction

  // CORE SIDE MONITOR
  function automatic void core_monitor();
    bit held;
    bit offered;
    if (!rst_n) begin
      if (core_low_edges >= 2) begin
        core_armed = 1;
        if (s_axis_tready) fail("s_axis_tready is high in the core reset");
      end
      if (core_low_edges >= 3 && m_axis_tvalid) fail("m_axis_tvalid is high in the core reset");
      return;
    end
    if (!core_armed) return;

    // Clear pass
    if (core_high_edges <= CLEAR_CYCLES && s_axis_tready)
      fail($sformatf("s_axis_tready is high %0d cycles after the core reset, inside the clear pass", core_high_edges));
    if (post_reset_wake) begin
      if (s_axis_tready) begin
        post_reset_wake = 0;
        post_reset_ready_cycle = cycle;
      end else if (core_high_edges > CLEAR_WAKE_SAMPLES) begin
        post_reset_wake = 0;
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset with s_axis_tvalid high", core_high_edges));
      end
    end

    // Wake from idle
    if (wake_pending) begin
      wake_samples++;
      if (s_axis_tready) begin
        wake_pending = 0;
      end else if (wake_samples >= WAKE_SAMPLES) begin
        wake_pending = 0;
        fail("s_axis_tready did not rise within 8 cycles of s_axis_tvalid in idle");
      end
    end

    // Reference rate
    held = ready_low_left > 0;
    if (ready_low_left > 0) begin
      ready_low_left--;
      if (s_axis_tready) fail("s_axis_tready is high within 3 cycles of a reference beat");
    end
    if (ready_high_countdown > 0) begin
      ready_high_countdown--;
      if (ready_high_countdown == 0 && !s_axis_tready)
        fail("s_axis_tready is low in capture where the rate allows the next beat");
    end

    // Between packets
    // Only a first beat put up at an earlier edge counts as offered, not a taken beat that is still shown.
    if (source_mode == SOURCE_RANDOM) return;
    offered = s_axis_tvalid && source_offered && !source_taken;
    offer_samples = (offered && !packet_open) ? offer_samples + 1 : 0;
    if (!packet_open && s_axis_tready && !offered)
      fail("s_axis_tready is high between packets with no first beat offered");
    if (in_capture && !packet_open && offered && !held && offer_samples >= rise_samples && !s_axis_tready
        && beat_frame[source_next] == capture_frame)
      fail($sformatf("s_axis_tready still low %0d cycles after the frame's next packet was offered", offer_samples));
  endfunction

  // INPUT SOURCE
  function automatic void present_vector(int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = in_mem[index][63:0];
    s_axis_tuser = in_mem[index][67:64];
    s_axis_tlast = in_mem[index][68];
    source_offered = 1;
    if (index == frame_start[beat_frame[index]]) offer_cycle[beat_frame[index]] = cycle;
    if (beat_first[index] && idle_known) begin
      idle_known = 0;
      wake_pending = 1;
      wake_samples = 0;
    end
  endfunction

  function automatic void present_random();
    if (random_left == 0) begin
      random_channel = (random_below(100) < 5) ? 4'(random_range(10, 15)) : 4'(random_below(10));
      random_left = (random_below(100) < 10) ? random_range(1, 80) : PACKET_BEATS;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {random_word(), random_word()};
    s_axis_tuser = random_channel;
    s_axis_tlast = (random_left == 1);
    source_offered = 1;
  endfunction

  function automatic bit source_waits();
    if (source_force) return 0;
    if (!source_gap_drawn) begin
      source_gap_drawn = 1;
      if (random_below(1000) < source_long_permille)
        source_gap = random_range(source_long_min, source_long_max);
      else if (random_below(100) < source_stall_percent)
        source_gap = random_range(1, 4);
      else
        source_gap = 0;
    end
    if (source_gap > 0) begin
      source_gap--;
      return 1;
    end
    return 0;
  endfunction

  function automatic void input_accepted();
    int index;
    int k;
    int gap;
    index = source_next;
    k = beat_frame[index];
    wake_pending = 0;

    // Frame start, or the start of the frame that a reset will cut
    if (index == frame_start[k] && !beat_cut[index]) begin
      if (k * FRAME_OUT_BEATS - sink_next > LATE_BEATS)
        fail($sformatf("frame %0d started with %0d residual beats of frame %0d still to come", k,
                       k * FRAME_OUT_BEATS - sink_next, k - 1));
      in_started = k + 1;
    end
    if (beat_first[index] && !beat_idle[index] && in_mem[index][67:64] == 0) begin
      in_capture = 1;
      capture_frame = k;
    end

    // Beat spacing at full rate
    if (fullrate && previous_kind >= 0) begin
      gap = (previous_kind == KIND_REFERENCE) ? 4 : (previous_last ? 2 : 1);
      if (previous_kind != KIND_DROPPED && cycle - previous_accept != gap)
        fail($sformatf("full rate: %s beats %0d cycles apart, expected %0d", previous_last ? "packets' last and first" :
                       (previous_kind == KIND_REFERENCE ? "reference" : "microphone"), cycle - previous_accept, gap));
    end
    previous_kind = beat_closes_frame[index] ? -1 : beat_kind[index];
    previous_last = beat_last[index];
    previous_accept = cycle;

    // s_axis_tready pattern until the next beat
    ready_low_left = 0;
    ready_high_countdown = 0;
    rise_samples = 1;
    if (!beat_closes_frame[index] && !beat_idle[index]) begin
      if (beat_kind[index] == KIND_REFERENCE) begin
        ready_low_left = 3;
        ready_high_countdown = beat_last[index] ? 0 : 4;
      end else if (beat_kind[index] == KIND_MICROPHONE) begin
        ready_high_countdown = beat_last[index] ? 0 : 1;
      end else begin
        rise_samples = DROP_RISE_SAMPLES;
      end
    end
    packet_open = !beat_last[index];
    if (beat_last[index] && beat_idle[index]) idle_known = 1;

    // End of the frame's segment, or of the beats that the reset cuts
    if (beat_closes_frame[index]) begin
      in_capture = 0;
      in_done = k + 1;
      in_last_cycle[k] = cycle;
    end
    if (beat_cut[index] && index == frame_first[k] - 1) begin
      in_capture = 0;
      if (resume_frame == k) core_reset_request = 1;
    end
    source_next++;
    source_gap_drawn = 0;
  endfunction

  function automatic void source_step();
    if (source_taken) begin
      source_offered = 0;
      source_taken = 0;
    end
    if (!source_offered) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {random_word(), random_word()};
      s_axis_tuser = 4'(random_word());
      s_axis_tlast = random_word() % 2 == 1;
      if (source_mode == SOURCE_VECTORS && source_next < source_permit) begin
        if (!source_waits()) present_vector(source_next);
      end else if (source_mode == SOURCE_RANDOM) begin
        if (!source_waits()) present_random();
        source_gap_drawn = 0;
      end else if (fullrate && source_mode == SOURCE_VECTORS && source_next > 0 && source_next < in_total && rst_n) begin
        fail("full rate: the source ran out of permitted beats");
      end
    end
    source_force = 0;
    if (s_axis_tvalid && s_axis_tready) begin
      source_taken = 1;
      last_progress = cycle;
      if (rst_n && source_mode == SOURCE_VECTORS) input_accepted();
      if (source_mode == SOURCE_RANDOM && random_left > 0) random_left--;
    end
  endfunction

  // OUTPUT SINK
  // A trickle holds m_axis_tready low until the FIFO is full and then takes 1 to 3 beats, a few times over, so
  // that the sequencer decides on launches with the FIFO at odd fill levels.
  function automatic bit sink_ready();
    if (sink_hold_low > 0) begin
      sink_hold_low--;
      return 0;
    end
    if (sink_take > 0) begin
      sink_take--;
      return 1;
    end
    if (sink_trickle_rounds > 0) begin
      sink_trickle_rounds--;
      sink_hold_low = random_range(100, 200);
      sink_take = random_range(1, 3);
      return 0;
    end
    if (random_below(1000) < sink_trickle_permille) begin
      sink_trickle_rounds = random_range(3, 6);
      return 0;
    end
    if (random_below(1000) < sink_long_permille) begin
      sink_hold_low = random_range(sink_long_min, sink_long_max);
      return 0;
    end
    return random_below(100) >= sink_stall_percent;
  endfunction

  function automatic void output_accepted();
    int k;
    int beat;
    logic [68:0] got;
    logic [68:0] expected;
    last_progress = cycle;
    if (!rst_n || sink_mode == SINK_FREE) return;
    if (sink_next >= sink_limit || sink_next >= out_total) begin
      fail($sformatf("unexpected residual beat %h (user %0d, last %0d)", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    k = sink_next / FRAME_OUT_BEATS;
    beat = sink_next % FRAME_OUT_BEATS;
    if (in_done <= k)
      fail($sformatf("residual beat %0d of frame %0d leaves before the frame's capture ended", beat, k));
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    expected = out_mem[sink_next][68:0];
    if (sink_mode == SINK_RECORD)
      record_mem[sink_next] = got;
    else if (got !== expected)
      fail($sformatf("%s frame %0d beat %0d (bins %0d and %0d, channel %0d): m_axis got last %0d user %0d data %h, expected last %0d user %0d data %h",
                     case_name, k, beat, 2 * (beat / 8), 2 * (beat / 8) + 1, 2 + beat % 8,
                     got[68], got[67:64], got[63:0], expected[68], expected[67:64], expected[63:0]));
    sink_next++;
    if (sink_next % FRAME_OUT_BEATS == 0) begin
      out_done = k + 1;
      out_last_cycle[k] = cycle;
    end
  endfunction

  function automatic void sink_step();
    logic [68:0] now;
    now = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (sink_waiting && rst_n && sink_wait_resets == core_resets) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was accepted");
      else if (now !== sink_held)
        fail("m_axis beat changed while m_axis_tvalid was high and m_axis_tready low");
    end
    m_axis_tready = sink_ready();
    if (m_axis_tvalid && m_axis_tready) output_accepted();
    sink_waiting = m_axis_tvalid && !m_axis_tready;
    sink_held = now;
    sink_wait_resets = core_resets;
  endfunction

  always @(negedge clk) begin
    core_monitor();
    core_reset_driver();
    sink_step();
    source_step();
    if (cycle - last_progress > QUIET_LIMIT)
      abort_run($sformatf("no transfer on any port for %0d cycles", QUIET_LIMIT));
    if (cycle > cycle_budget)
      abort_run($sformatf("watchdog: %s ran past %0d cycles", test_name, cycle_budget));
  end

  // REGISTER SIDE RESET
  function automatic void reg_reset_release();
    if (!reg_rst_n && reg_low_edges >= reg_reset_length) reg_rst_n = 1'b1;
  endfunction

  function automatic void reg_reset_assert();
    if (reg_trigger_armed && (reg_trigger_started || csr_raised_now)) begin
      reg_trigger_started = 1;
      if (reg_trigger_left == 0) begin
        reg_trigger_armed = 0;
        if (reg_trigger_both) both_reset_request = 1;
        else reg_reset_request = 1;
      end else begin
        reg_trigger_left--;
      end
    end
    if (both_reset_request) begin
      both_reset_request = 0;
      reg_reset_request = 1;
      if (rst_n) begin
        core_reset_length = CORE_RESET_CYCLES;
        assert_core_reset();
      end
    end
    if (reg_reset_request && reg_rst_n) begin
      reg_reset_request = 0;
      reg_rst_n = 1'b0;
      reg_low_edges = 0;
      reg_reset_length = REG_RESET_CYCLES;
      reg_resets++;
    end
  endfunction

  // REGISTER SIDE MONITOR
  function automatic void reg_monitor();
    bit rise;
    rise = csr_ack && !ack_before;
    ack_before = csr_ack;
    if (!reg_rst_n) begin
      if (reg_low_edges >= 3) begin
        reg_armed = 1;
        if (csr_ack) fail("csr_ack is high in the register-side reset");
      end
      return;
    end
    if (!reg_armed) return;
    if (rise) begin
      last_progress = cycle;
      if (!csr_req) begin
        fail("csr_ack rose without csr_req");
      end else begin
        command_acks++;
        if (command_acks > 1) fail("second csr_ack for one request");
      end
      if (core_fall_reg_edges > 4 && (!rst_n || core_rise_reg_edges <= 2))
        fail("csr_ack rose while the core was in reset");
    end
    if (csr_ack && !csr_req && csr_state == CSR_IDLE && !rise)
      fail("csr_ack is high without a request");
  endfunction

  // REGISTER PORT REQUESTER
  function automatic void raise_request();
    csr_req = 1'b1;
    csr_write = command_write;
    csr_addr = command_addr;
    csr_wdata = command_write ? command_wdata : random_word();
    command_acks = 0;
    command_wait = 0;
    command_raise_cycle = cycle;
    command_raise_reg = reg_cycle;
    csr_raised_now = 1;
    csr_state = CSR_WAIT_ACK;
    if (burst_size > 0) burst_raise_time[burst_index] = $realtime;
    if (core_trigger_armed && core_trigger_on_raise && burst_index == core_trigger_item) core_trigger_started = 1;
  endfunction

  function automatic void load_burst_item();
    command_write = burst_write[burst_index];
    command_addr = burst_addr[burst_index];
    command_wdata = burst_wdata[burst_index];
  endfunction

  function automatic void csr_step();
    csr_raised_now = 0;
    if (!reg_rst_n) begin
      if (csr_state != CSR_IDLE) begin
        csr_state = CSR_IDLE;
        command_abandoned = 1;
        command_done = 1;
        command_pending = 0;
        burst_size = 0;
      end
      csr_req = 1'b0;
      return;
    end
    case (csr_state)
      CSR_IDLE: begin
        if (command_pending && !csr_ack && (!command_wait_core || rst_n)) begin
          raise_request();
        end else begin
          csr_write = random_word() % 2 == 1;
          csr_addr = 16'(random_word());
          csr_wdata = random_word();
        end
      end
      CSR_WAIT_ACK: begin
        if (csr_ack) begin
          command_rdata = csr_rdata;
          command_ack_cycle = cycle;
          command_ack_reg = reg_cycle;
          if (burst_size > 0) burst_ack_time[burst_index] = $realtime;
          if (core_trigger_armed && core_trigger_on_ack && burst_size > 0 && burst_index == core_trigger_item)
            core_trigger_started = 1;
          if (burst_size > 0 && burst_index == hold_item) command_hold = hold_cycles;
          else command_hold = random_below(3);
          if (command_hold == 0) begin
            csr_req = 1'b0;
            csr_state = CSR_WAIT_DROP;
          end else begin
            csr_state = CSR_HOLD;
          end
        end else if (++command_wait > CSR_TIMEOUT) begin
          fail($sformatf("no csr_ack within %0d reg_clk cycles (address %h)", CSR_TIMEOUT, command_addr));
          csr_req = 1'b0;
          csr_state = CSR_IDLE;
          command_abandoned = 1;
          command_done = 1;
          command_pending = 0;
          burst_size = 0;
        end
      end
      CSR_HOLD: begin
        if (!csr_ack) fail("csr_ack fell while csr_req was still high");
        if (!command_write && csr_rdata !== command_rdata) fail("csr_rdata changed while csr_ack was high");
        command_hold--;
        if (command_hold == 0) begin
          csr_req = 1'b0;
          csr_state = CSR_WAIT_DROP;
        end
      end
      // In a burst the next request rises in the first reg_clk cycle after csr_ack falls.
      default: begin
        if (csr_ack) fail("csr_ack still high one reg_clk edge after csr_req fell");
        csr_state = CSR_IDLE;
        command_done_cycle = cycle;
        command_done_reg = reg_cycle;
        if (burst_size > 0) begin
          burst_rdata[burst_index] = command_rdata;
          burst_acks[burst_index] = command_acks;
        end
        if (burst_index + 1 < burst_size) begin
          burst_index++;
          load_burst_item();
          raise_request();
        end else begin
          burst_size = 0;
          command_done = 1;
          command_pending = 0;
        end
      end
    endcase
  endfunction

  always @(negedge reg_clk) begin
    reg_monitor();
    reg_reset_release();
    csr_step();
    reg_reset_assert();
  end

  // REGISTER ACCESS TASKS
  task automatic csr_lock(int owner);
    while (csr_owner != 0 && csr_owner != owner) @(negedge reg_clk);
    csr_owner = owner;
    csr_depth++;
  endtask

  function automatic void csr_unlock(int owner);
    if (csr_owner != owner) return;
    csr_depth--;
    if (csr_depth == 0) csr_owner = 0;
  endfunction

  task automatic csr_access(input int owner, input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit wait_core, output logic [31:0] rdata, output bit abandoned, output int acks);
    csr_lock(owner);
    command_write = write;
    command_addr = address;
    command_wdata = data;
    command_wait_core = wait_core;
    command_abandoned = 0;
    command_done = 0;
    command_pending = 1;
    wait (command_done);
    rdata = command_rdata;
    abandoned = command_abandoned;
    acks = command_acks;
    csr_unlock(owner);
  endtask

  task automatic csr_burst(input int owner, input int size, output bit abandoned);
    csr_lock(owner);
    burst_index = 0;
    burst_size = size;
    for (int i = 0; i < size; i++) burst_acks[i] = 0;
    load_burst_item();
    command_wait_core = 0;
    command_abandoned = 0;
    command_done = 0;
    command_pending = 1;
    wait (command_done);
    abandoned = command_abandoned;
    csr_unlock(owner);
  endtask

  task automatic register_write(int owner, logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit abandoned;
    int acks;
    csr_access(owner, 1'b1, address, data, 1'b0, unused, abandoned, acks);
    if (abandoned) fail($sformatf("write to %h was abandoned", address));
    else if (acks != 1) fail($sformatf("write to %h got %0d acknowledges", address, acks));
  endtask

  task automatic register_read(input int owner, input logic [15:0] address, output logic [31:0] data);
    bit abandoned;
    int acks;
    csr_access(owner, 1'b0, address, '0, 1'b0, data, abandoned, acks);
    if (abandoned) fail($sformatf("read of %h was abandoned", address));
    else if (acks != 1) fail($sformatf("read of %h got %0d acknowledges", address, acks));
  endtask

  task automatic register_expect(int owner, logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(owner, address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // FRAME CHECKER
  task automatic check_frame(int k);
    int generation;
    logic [31:0] values [11];
    generation = core_resets;
    csr_lock(OWNER_CHECKER);
    for (int m = 0; m < 8; m++) register_read(OWNER_CHECKER, ADDR_EPOW + 16'(4 * m), values[m]);
    register_read(OWNER_CHECKER, ADDR_ERRORS, values[8]);
    register_read(OWNER_CHECKER, ADDR_STATUS, values[9]);
    register_read(OWNER_CHECKER, ADDR_FRAMES, values[10]);
    csr_unlock(OWNER_CHECKER);
    if (generation != core_resets) return;
    for (int m = 0; m < 8; m++)
      if (values[m] !== epow_mem[8 * k + m])
        fail($sformatf("%s frame %0d: EPOW%0d reads %h, expected %h", case_name, k, m, values[m], epow_mem[8 * k + m]));
    if (values[8] !== status_mem[2 * k])
      fail($sformatf("%s frame %0d: ERRORS reads %h, expected %h", case_name, k, values[8], status_mem[2 * k]));
    if (values[9][11:8] !== status_mem[2 * k + 1][3:0])
      fail($sformatf("%s frame %0d: STATUS[11:8] reads %b, expected %b", case_name, k, values[9][11:8],
                     status_mem[2 * k + 1][3:0]));
    if (values[10] !== 32'(k - frame_base[k] + 1))
      fail($sformatf("%s frame %0d: FRAMES reads %0d, expected %0d", case_name, k, values[10], k - frame_base[k] + 1));
    frames_checked = k + 1;
  endtask

  initial begin : frame_checker
    forever begin
      wait (checker_on && out_done > frames_checked);
      check_frame(frames_checked);
    end
  end

  // FRAME PLAYBACK
  task automatic write_frame_registers(int owner, int k);
    csr_lock(owner);
    register_write(owner, ADDR_CTRL, frame_ctrl(k));
    register_write(owner, ADDR_MU, frame_mu(k));
    register_write(owner, ADDR_DELTA, frame_delta(k));
    csr_unlock(owner);
    registers_ready = k + 1;
  endtask

  // Idle after frame k - 1, or after the clear pass when k is the first frame since a reset
  task automatic await_idle(int k);
    logic [31:0] status;
    logic [31:0] expected;
    bit fresh;
    fresh = (k == frame_base[k]);
    expected = {20'b0, fresh ? 4'b0000 : status_mem[2 * k - 1][3:0], frame_index(k), 4'b0010};
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_read(OWNER_MAIN, ADDR_STATUS, status);
      if (status === STATUS_CLEAR && fresh) continue;
      if (status !== expected)
        fail($sformatf("STATUS reads %h before frame %0d, expected idle %h", status, k, expected));
      idle_known = (status === expected);
      return;
    end
    fail("STATUS never left the clear pass");
  endtask

  task automatic stage_registers(int k, int style);
    int generation;
    generation = core_resets;
    if (style == STAGGERED) begin
      if (random_below(2) == 0) begin
        repeat (random_range(0, 400)) @(negedge clk);
      end else begin
        wait (in_done >= k || core_resets != generation);
        repeat (random_range(0, 3000)) @(negedge clk);
      end
    end
    if (core_resets != generation) return;
    write_frame_registers(OWNER_SIDE, k);
  endtask

  // Only the phase and index bits are checked, because the error bits may change at the end of capture.
  task automatic probe_capture(int k, int generation);
    logic [31:0] status;
    wait (in_started > k);
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    if (core_resets == generation && in_done <= k && status[7:0] !== {frame_index(k), 4'b0100})
      fail($sformatf("STATUS reads %h in the capture of frame %0d", status, k));
  endtask

  // The probe waits out the zero fill of a missing reference slot, which takes about 256 cycles.
  task automatic probe_process(int k, int generation);
    logic [31:0] status;
    wait (in_done > k);
    wait (cycle >= in_last_cycle[k] + 600);
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    if (core_resets == generation && out_done <= k && status[7:0] !== {frame_index(k), 4'b1000})
      fail($sformatf("STATUS reads %h in the process of frame %0d", status, k));
  endtask

  // The reset comes in the clk cycle after the last cut beat, with the source still offering beats. The
  // frame's registers are written in the clear pass and must be in before its channel 0 arrives.
  task automatic cut_by_reset(int k);
    logic [31:0] status;
    logic [31:0] expected;
    int generation;
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    expected = {20'b0, status_mem[2 * k - 1][3:0], 4'((k - frame_base[k - 1]) % 16), 4'b0010};
    if (status !== expected)
      fail($sformatf("STATUS reads %h before the frame that the reset cuts, expected idle %h", status, expected));
    idle_known = (status === expected);
    generation = core_resets;
    resume_frame = k;
    plan_sink = SINK_CHECK;
    core_reset_next = CORE_RESET_CYCLES;
    source_mode = SOURCE_VECTORS;
    source_permit = frame_first[k] + frame_beats[k];
    wait (core_resets != generation);
    $display("core reset after the %0d beats cut ahead of frame %0d", frame_first[k] - frame_first[k - 1] -
             frame_beats[k - 1], k);
    wait (rst_n);
    resume_frame = -1;
    write_frame_registers(OWNER_MAIN, k);
    if (in_started > k) fail($sformatf("register writes for frame %0d were still in flight when it opened", k));
  endtask

  // In sequential style an early frame is left waiting for the next frame's channel 0, so that frame is
  // offered, and its registers written, as soon as the early frame's beats are in.
  task automatic play_frames(int first, int last, int style);
    int generation;
    sink_mode = SINK_CHECK;
    sink_limit = (last + 1) * FRAME_OUT_BEATS;
    checker_on = 1;
    for (int k = first; k <= last; k++) begin
      if (frame_cut[k]) begin
        if (style != SEQUENTIAL || k == first) abort_run($sformatf("frame %0d follows a reset, which needs sequential frames", k));
        cut_by_reset(k);
      end else if (style == SEQUENTIAL && k > first && frame_early[k - 1]) begin
        // offered and written while the early frame waited
      end else if (k == first || style == SEQUENTIAL) begin
        if (style == SEQUENTIAL) await_idle(k);
        write_frame_registers(OWNER_MAIN, k);
      end else begin
        wait (registers_ready > k);
      end
      source_mode = SOURCE_VECTORS;
      source_permit = frame_first[k] + frame_beats[k];
      if (style == SEQUENTIAL) begin
        generation = core_resets;
        probe_capture(k, generation);
        wait (in_done > k);
        if (frame_early[k] && k + 1 < frame_count) begin
          source_permit = frame_first[k + 1] + frame_beats[k + 1];
          write_frame_registers(OWNER_MAIN, k + 1);
        end
        probe_process(k, generation);
        wait (frames_checked > k);
      end else begin
        wait (in_started > k);
        if (k < last) begin
          fork
            stage_registers(k + 1, style);
          join_none
        end
      end
    end
    wait (frames_checked > last);
  endtask

  // Register writes for frame 0 run in the clear pass, and must be acknowledged 8 cycles before the frame opens.
  task automatic first_frame_after_reset();
    longint written;
    sink_limit = FRAME_OUT_BEATS;
    checker_on = 1;
    wait (rst_n);
    write_frame_registers(OWNER_MAIN, 0);
    written = cycle;
    wait (in_started > 0);
    if (post_reset_ready_cycle <= written + WAKE_SAMPLES)
      fail("register writes for frame 0 were still in flight when the frame opened");
    wait (frames_checked > 0);
  endtask

  task automatic request_core_reset();
    core_reset_request = 1;
    wait (!rst_n);
  endtask

  task automatic request_both_resets();
    both_reset_request = 1;
    wait (!reg_rst_n);
  endtask

  // RANDOM START
  task automatic random_register_traffic(int owner, int accesses);
    logic [31:0] value;
    logic [15:0] address;
    for (int i = 0; i < accesses; i++) begin
      case (random_below(6))
        0: register_write(owner, ADDR_CTRL, random_word());
        1: register_write(owner, ADDR_MU, random_word());
        2: register_write(owner, ADDR_DELTA, random_word());
        3: register_write(owner, ADDR_ERRORS, random_word());
        4: register_write(owner, 16'(random_word()), random_word());
        default: begin
          address = 16'(random_below(16) * 4);
          register_read(owner, address, value);
        end
      endcase
    end
  endtask

  // A register-side reset may abandon this access, which is allowed.
  task automatic side_access();
    logic [31:0] unused;
    bit abandoned;
    int acks;
    csr_access(OWNER_SIDE, 1'b1, ADDR_MU, random_word(), 1'b0, unused, abandoned, acks);
    if (acks > 1) fail($sformatf("side write got %0d acknowledges", acks));
  endtask

  task automatic random_start();
    plan_source = SOURCE_RANDOM;
    plan_sink = SINK_FREE;
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_FREE;
    checker_on = 0;
    source_stall_percent = 25;
    sink_stall_percent = 30;
    random_register_traffic(OWNER_MAIN, random_range(2, 6));
    repeat (random_range(200, 3000)) @(negedge clk);
  endtask

  task automatic quiet_streams();
    source_stall_percent = 0;
    source_long_permille = 0;
    sink_stall_percent = 0;
    sink_long_permille = 0;
    sink_hold_low = 0;
    sink_trickle_permille = 0;
    sink_trickle_rounds = 0;
    sink_take = 0;
  endtask

  // REGISTER OUTCOMES
  function automatic logic [31:0] random_delta();
    logic [31:0] value;
    do value = random_word(); while (value == DELTA_RESET || ~value == DELTA_RESET);
    return value;
  endfunction

  task automatic read_after_reset(input bit wait_core, output logic [31:0] value);
    bit abandoned;
    int acks;
    csr_access(OWNER_MAIN, 1'b0, ADDR_DELTA, '0, wait_core, value, abandoned, acks);
    if (abandoned || acks != 1) fail($sformatf("first read after the reset: abandoned %0d, %0d acknowledges", abandoned, acks));
  endtask

  // Each case writes a known DELTA, then meets a write or a read of its inverse with a reset at the given offset.
  task automatic core_reset_case(bit write, int offset, int length);
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] after;
    bit abandoned;
    int acks;
    int generation;
    bit ack_first;
    old_value = random_delta();
    csr_lock(OWNER_MAIN);
    wait (rst_n);
    register_write(OWNER_MAIN, ADDR_DELTA, old_value);
    generation = core_resets;
    core_reset_next = length;
    core_trigger_left = offset;
    core_trigger_started = 0;
    core_trigger_armed = 1;
    csr_access(OWNER_MAIN, write, ADDR_DELTA, ~old_value, 1'b0, rdata, abandoned, acks);
    if (abandoned || acks != 1)
      fail($sformatf("core reset at offset %0d: access abandoned %0d with %0d acknowledges", offset, abandoned, acks));
    ack_first = (core_resets == generation);
    wait (core_resets != generation);
    core_reset_next = CORE_RESET_CYCLES;
    read_after_reset(!rst_n, after);
    if (write) begin
      if (after !== DELTA_RESET && (ack_first || after !== ~old_value))
        fail($sformatf("core reset at offset %0d of a write: DELTA reads %h (written %h, ack %s the reset)",
                       offset, after, ~old_value, ack_first ? "before" : "after"));
    end else begin
      if (rdata !== old_value && rdata !== DELTA_RESET)
        fail($sformatf("core reset at offset %0d of a read: returned %h, held %h", offset, rdata, old_value));
      if (after !== DELTA_RESET)
        fail($sformatf("core reset at offset %0d of a read: DELTA reads %h afterwards", offset, after));
    end
    register_expect(OWNER_MAIN, ADDR_FRAMES, 32'h0, "FRAMES after the core reset");
    csr_unlock(OWNER_MAIN);
  endtask

  // Reads of registers that hold known values, back to back, with a core reset starting offset clk cycles
  // after the second request rises. Each read must return its own register's value from before the reset, or
  // its reset value, and none may return a value from before the reset once one has returned a reset value.
  task automatic core_reset_burst(input int offset, inout int reset_reads);
    localparam int READS = 6;
    logic [15:0] addresses [4];
    logic [31:0] held [4];
    logic [31:0] reset_values [4];
    logic [31:0] got;
    bit abandoned;
    bit reset_seen;
    int generation;
    int r;
    addresses = '{ADDR_DELTA, ADDR_MU, ADDR_ID, ADDR_CTRL};
    reset_values = '{DELTA_RESET, MU_RESET, ID_VALUE, CTRL_RESET};
    do held[0] = random_delta() | 32'h0100_0000; while (held[0] == ID_VALUE);
    do held[1] = {16'b0, 16'(random_range(32'h0100, 32'hFFFF))}; while (held[1] == MU_RESET);
    held[2] = ID_VALUE;
    held[3] = 32'(random_range(1, 2));
    csr_lock(OWNER_MAIN);
    wait (rst_n);
    register_write(OWNER_MAIN, ADDR_DELTA, held[0]);
    register_write(OWNER_MAIN, ADDR_MU, held[1]);
    register_write(OWNER_MAIN, ADDR_CTRL, held[3]);
    for (int i = 0; i < READS; i++) begin
      burst_write[i] = 1'b0;
      burst_addr[i] = addresses[i % 4];
      burst_wdata[i] = '0;
    end
    generation = core_resets;
    core_reset_next = CORE_RESET_CYCLES;
    core_trigger_left = offset;
    core_trigger_started = 0;
    core_trigger_on_raise = 1;
    core_trigger_item = 1;
    core_trigger_armed = 1;
    csr_burst(OWNER_MAIN, READS, abandoned);
    wait (core_resets != generation);
    core_trigger_on_raise = 0;
    if (abandoned) fail($sformatf("back-to-back reads with a core reset at offset %0d: abandoned", offset));
    reset_seen = 0;
    for (int i = 0; i < READS; i++) begin
      r = i % 4;
      got = burst_rdata[i];
      if (burst_acks[i] != 1)
        fail($sformatf("back-to-back read %0d of %h, core reset at offset %0d: %0d acknowledges", i, addresses[r],
                       offset, burst_acks[i]));
      if (got !== held[r] && got !== reset_values[r])
        fail($sformatf("back-to-back read %0d of %h, core reset at offset %0d: returned %h, its value %h or reset value %h",
                       i, addresses[r], offset, got, held[r], reset_values[r]));
      else if (held[r] !== reset_values[r] && got === held[r] && reset_seen)
        fail($sformatf("back-to-back read %0d of %h, core reset at offset %0d: returned its value from before the reset after an earlier read returned a reset value",
                       i, addresses[r], offset));
      if (held[r] !== reset_values[r] && got === reset_values[r]) begin
        reset_seen = 1;
        reset_reads++;
      end
    end
    csr_unlock(OWNER_MAIN);
  endtask

  // A write's request is held for hold reg_clk cycles after csr_ack, a core reset starts offset clk cycles
  // after the acknowledge, and four reads follow back to back. The acknowledge came first, so the write must
  // not be carried out again after the reset, and every read must return its own register's reset value.
  task automatic core_reset_after_ack(input int hold, input int offset, input int length, inout int cases,
                                      inout int repeats);
    localparam int READS = 4;
    logic [15:0] addresses [READS];
    logic [31:0] reset_values [READS];
    logic [31:0] written;
    logic [31:0] got;
    bit abandoned;
    int generation;
    addresses = '{ADDR_DELTA, ADDR_MU, ADDR_ID, ADDR_CTRL};
    reset_values = '{DELTA_RESET, MU_RESET, ID_VALUE, CTRL_RESET};
    written = random_delta();
    csr_lock(OWNER_MAIN);
    wait (rst_n);
    register_write(OWNER_MAIN, ADDR_MU, {16'b0, 16'(random_range(32'h0100, 32'h3FFF))});
    register_write(OWNER_MAIN, ADDR_CTRL, 32'(random_range(0, 2)));
    burst_write[0] = 1'b1;
    burst_addr[0] = ADDR_DELTA;
    burst_wdata[0] = written;
    for (int i = 0; i < READS; i++) begin
      burst_write[i + 1] = 1'b0;
      burst_addr[i + 1] = addresses[i];
      burst_wdata[i + 1] = '0;
    end

    generation = core_resets;
    core_reset_next = length;
    core_trigger_left = offset;
    core_trigger_started = 0;
    core_trigger_on_ack = 1;
    core_trigger_item = 0;
    core_trigger_armed = 1;
    hold_item = 0;
    hold_cycles = hold;
    csr_burst(OWNER_MAIN, READS + 1, abandoned);
    hold_item = -1;
    wait (core_resets != generation);
    core_trigger_on_ack = 0;
    core_reset_next = CORE_RESET_CYCLES;
    cases++;

    if (abandoned)
      fail($sformatf("write held %0d reg_clk cycles, core reset %0d cycles after its acknowledge: abandoned", hold, offset));
    if (burst_ack_time[0] >= core_fall_time)
      fail($sformatf("write held %0d reg_clk cycles: the core reset did not follow its acknowledge", hold));
    for (int i = 0; i <= READS; i++)
      if (burst_acks[i] != 1)
        fail($sformatf("write held %0d reg_clk cycles, core reset %0d cycles after its acknowledge: access %0d got %0d acknowledges",
                       hold, offset, i, burst_acks[i]));
    for (int i = 0; i < READS; i++) begin
      got = burst_rdata[i + 1];
      if (burst_raise_time[i + 1] < core_fall_time)
        fail($sformatf("write held %0d reg_clk cycles: read %0d was raised before the core reset", hold, i));
      else if (i == 0 && got === written) begin
        repeats++;
        fail($sformatf("write held %0d reg_clk cycles, core reset of %0d cycles %0d cycles after its acknowledge: DELTA reads the written %h, so the write was carried out again after the reset",
                       hold, length, offset, written));
      end else if (got !== reset_values[i])
        fail($sformatf("write held %0d reg_clk cycles, core reset of %0d cycles %0d cycles after its acknowledge: read of %h returned %h, expected its reset value %h",
                       hold, length, offset, addresses[i], got, reset_values[i]));
    end
    csr_unlock(OWNER_MAIN);
  endtask

  task automatic reg_reset_case(bit write, int offset, bit both);
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;
    bit abandoned;
    int acks;
    int generation;
    old_value = random_delta();
    csr_lock(OWNER_MAIN);
    wait (rst_n);
    register_write(OWNER_MAIN, ADDR_DELTA, old_value);
    generation = reg_resets;
    reg_trigger_left = offset;
    reg_trigger_started = 0;
    reg_trigger_both = both;
    reg_trigger_armed = 1;
    csr_access(OWNER_MAIN, write, ADDR_DELTA, ~old_value, 1'b0, rdata, abandoned, acks);
    if (acks > 1) fail($sformatf("register reset at offset %0d: %0d acknowledges", offset, acks));
    wait (reg_resets != generation);
    read_after_reset(1'b0, first);
    register_read(OWNER_MAIN, ADDR_DELTA, second);
    if (both) begin
      if (first !== DELTA_RESET)
        fail($sformatf("both resets at offset %0d: DELTA reads %h, expected the reset value", offset, first));
      register_expect(OWNER_MAIN, ADDR_FRAMES, 32'h0, "FRAMES after both resets");
      register_expect(OWNER_MAIN, ADDR_ERRORS, 32'h0, "ERRORS after both resets");
    end else begin
      if (second !== first)
        fail($sformatf("register reset at offset %0d: DELTA changed from %h to %h after the reset", offset, first, second));
      if (write && first !== old_value && first !== ~old_value)
        fail($sformatf("register reset at offset %0d of a write: DELTA reads %h (held %h, written %h)",
                       offset, first, old_value, ~old_value));
      if (write && !abandoned && first !== ~old_value)
        fail($sformatf("register reset at offset %0d: a completed write left DELTA at %h", offset, first));
      if (!write && first !== old_value)
        fail($sformatf("register reset at offset %0d of a read: DELTA reads %h, held %h", offset, first, old_value));
      if (!write && !abandoned && rdata !== old_value)
        fail($sformatf("register reset at offset %0d: completed read returned %h, held %h", offset, rdata, old_value));
    end
    csr_unlock(OWNER_MAIN);
  endtask

  task automatic measure_transfer(output int clk_cycles, output int reg_cycles);
    register_write(OWNER_MAIN, ADDR_DELTA, random_delta());
    clk_cycles = int'(command_done_cycle - command_raise_cycle);
    reg_cycles = int'(command_done_reg - command_raise_reg);
    $display("register write takes %0d clk cycles, %0d reg_clk cycles", clk_cycles, reg_cycles);
  endtask

  // TESTS
  task automatic run_workload();
    longint worst;
    quiet_streams();
    play_frames(0, frame_count - 1, BACK_TO_BACK);
    worst = 0;
    for (int k = 0; k < frame_count; k++)
      if (out_last_cycle[k] - in_last_cycle[k] > worst) worst = out_last_cycle[k] - in_last_cycle[k];
    if (!stopped) $display("FIGURE frame_cycles %0d", worst);
  endtask

  task automatic run_stalls();
    source_stall_percent = 20;
    source_long_permille = 20;
    source_long_min = 20;
    source_long_max = 150;
    sink_stall_percent = 30;
    sink_long_permille = 1;
    sink_long_min = 200;
    sink_long_max = 700;
    sink_trickle_permille = 2;
    play_frames(0, (frame_count < 3 ? frame_count : 3) - 1, BACK_TO_BACK);
  endtask

  task automatic run_malformed();
    logic [31:0] status;
    source_stall_percent = 10;
    sink_stall_percent = 10;
    play_frames(0, frame_count - 1, SEQUENTIAL);
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    register_write(OWNER_MAIN, ADDR_ERRORS, random_word());
    register_expect(OWNER_MAIN, ADDR_ERRORS, 32'h0, "ERRORS after a clearing write");
    register_expect(OWNER_MAIN, ADDR_STATUS, status, "STATUS after clearing ERRORS");
  endtask

  task automatic run_fullrate();
    quiet_streams();
    fullrate = 1;
    play_frames(0, frame_count - 1, BACK_TO_BACK);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] mask);
    logic [31:0] patterns [5];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, random_word()};
    foreach (patterns[i]) begin
      register_write(OWNER_MAIN, address, patterns[i]);
      register_expect(OWNER_MAIN, address, patterns[i] & mask, "read back");
    end
  endtask

  task automatic run_regs();
    logic [15:0] unmapped [12];
    logic [31:0] status;
    logic [31:0] held [3];
    bit abandoned;
    int acks;

    // Reset values, read in the clear pass after power-up
    csr_access(OWNER_MAIN, 1'b0, ADDR_STATUS, '0, 1'b1, status, abandoned, acks);
    if (status !== STATUS_CLEAR) fail($sformatf("STATUS reads %h right after reset, expected %h", status, STATUS_CLEAR));
    register_expect(OWNER_MAIN, ADDR_ID, ID_VALUE, "ID");
    register_expect(OWNER_MAIN, ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    register_expect(OWNER_MAIN, ADDR_MU, MU_RESET, "MU reset value");
    register_expect(OWNER_MAIN, ADDR_DELTA, DELTA_RESET, "DELTA reset value");
    register_expect(OWNER_MAIN, ADDR_ERRORS, 32'h0, "ERRORS reset value");
    register_expect(OWNER_MAIN, ADDR_FRAMES, 32'h0, "FRAMES reset value");
    for (int m = 0; m < 8; m++) register_expect(OWNER_MAIN, ADDR_EPOW + 16'(4 * m), 32'h0, $sformatf("EPOW%0d reset value", m));
    await_idle(0);
    idle_known = 0;

    // Access
    check_register(ADDR_CTRL, 32'h0000_0003);
    check_register(ADDR_MU, 32'h0000_FFFF);
    check_register(ADDR_DELTA, 32'hFFFF_FFFF);
    register_write(OWNER_MAIN, ADDR_ID, random_word());
    register_expect(OWNER_MAIN, ADDR_ID, ID_VALUE, "ID after a write");
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    register_write(OWNER_MAIN, ADDR_STATUS, ~status);
    register_expect(OWNER_MAIN, ADDR_STATUS, status, "STATUS after a write");
    register_write(OWNER_MAIN, ADDR_FRAMES, random_word());
    register_expect(OWNER_MAIN, ADDR_FRAMES, 32'h0, "FRAMES after a write");
    for (int m = 0; m < 8; m++) begin
      register_write(OWNER_MAIN, ADDR_EPOW + 16'(4 * m), random_word());
      register_expect(OWNER_MAIN, ADDR_EPOW + 16'(4 * m), 32'h0, $sformatf("EPOW%0d after a write", m));
    end
    register_write(OWNER_MAIN, ADDR_ERRORS, 32'hFFFF_FFFF);
    register_expect(OWNER_MAIN, ADDR_ERRORS, 32'h0, "ERRORS after a write");

    // Low address bits
    register_expect(OWNER_MAIN, ADDR_ID | 16'h3, ID_VALUE, "ID at byte offset 3");
    register_write(OWNER_MAIN, ADDR_MU | 16'h1, 32'h0000_1357);
    register_expect(OWNER_MAIN, ADDR_MU, 32'h0000_1357, "MU written at byte offset 1");
    register_write(OWNER_MAIN, ADDR_DELTA | 16'h2, 32'h0246_8ACE);
    register_expect(OWNER_MAIN, ADDR_DELTA | 16'h3, 32'h0246_8ACE, "DELTA at byte offsets 2 and 3");
    register_write(OWNER_MAIN, ADDR_CTRL, 32'h0000_0001);

    // Unmapped addresses
    unmapped = '{16'h001C, 16'h0040, 16'h0044, 16'h007C, 16'h0100, 16'h0404, 16'h1000, 16'h4008,
                 16'h8000, 16'h800C, 16'hFFF0, 16'hFFFC};
    held = '{32'h0000_0001, 32'h0000_1357, 32'h0246_8ACE};
    foreach (unmapped[i]) begin
      register_expect(OWNER_MAIN, unmapped[i], 32'h0, "unmapped address");
      register_write(OWNER_MAIN, unmapped[i], 32'hFFFF_FFFF);
      register_expect(OWNER_MAIN, unmapped[i], 32'h0, "unmapped address after a write");
    end
    register_expect(OWNER_MAIN, ADDR_CTRL, held[0], "CTRL after writes to unmapped addresses");
    register_expect(OWNER_MAIN, ADDR_MU, held[1], "MU after writes to unmapped addresses");
    register_expect(OWNER_MAIN, ADDR_DELTA, held[2], "DELTA after writes to unmapped addresses");
    register_expect(OWNER_MAIN, ADDR_ID, ID_VALUE, "ID after writes to unmapped addresses");

    // Shadowing, each frame's values written while the previous frame runs
    source_stall_percent = 5;
    sink_stall_percent = 5;
    play_frames(0, frame_count - 1, STAGGERED);
  endtask

  // A core reset cuts a frame, a lost packet ends a frame early and a lost channel 0 drops a frame in idle.
  task automatic run_realign();
    logic [31:0] status;
    source_stall_percent = 5;
    sink_stall_percent = 10;
    play_frames(0, frame_count - 1, SEQUENTIAL);
    register_read(OWNER_MAIN, ADDR_STATUS, status);
    register_write(OWNER_MAIN, ADDR_ERRORS, random_word());
    register_expect(OWNER_MAIN, ADDR_ERRORS, 32'h0, "ERRORS after a clearing write");
    register_expect(OWNER_MAIN, ADDR_STATUS, status, "STATUS after clearing ERRORS");
  endtask

  // Estimates a few units from a multiple of 2**22, where the residual's floor shows every unit of the sum.
  task automatic run_rounding();
    quiet_streams();
    play_frames(0, frame_count - 1, SEQUENTIAL);
  endtask

  // Each reset alone in mid-traffic and both together, each followed by an access in its first cycle.
  task automatic run_reset_traffic();
    int beats;
    int clk_cycles;
    int reg_cycles;
    logic [31:0] value;
    logic [31:0] delta_now;
    logic [31:0] rdata;
    bit abandoned;
    int acks;
    int generation;

    // Both together from a random start
    random_start();
    measure_transfer(clk_cycles, reg_cycles);
    plan_source = SOURCE_VECTORS;
    plan_sink = SINK_CHECK;
    fork
      side_access();
    join_none
    repeat (random_range(0, 40)) @(negedge clk);
    request_both_resets();
    quiet_streams();
    csr_lock(OWNER_MAIN);
    read_after_reset(1'b0, value);
    if (value !== DELTA_RESET) fail($sformatf("DELTA reads %h after both resets", value));
    csr_unlock(OWNER_MAIN);
    first_frame_after_reset();

    // Core reset alone in capture
    sink_limit = 2 * FRAME_OUT_BEATS;
    await_idle(1);
    write_frame_registers(OWNER_MAIN, 1);
    source_permit = frame_first[1] + frame_beats[1];
    beats = random_range(1, frame_beats[1] - 2);
    wait (source_next >= frame_first[1] + beats);
    $display("core reset after %0d beats of frame 1", beats);
    request_core_reset();
    sink_limit = FRAME_OUT_BEATS;
    csr_lock(OWNER_MAIN);
    csr_access(OWNER_MAIN, 1'b0, ADDR_MU, '0, 1'b1, value, abandoned, acks);
    if (value !== MU_RESET) fail($sformatf("MU reads %h in the first access after the core reset", value));
    csr_unlock(OWNER_MAIN);
    first_frame_after_reset();

    // Core reset alone in process, with the output stalled
    sink_limit = 2 * FRAME_OUT_BEATS;
    await_idle(1);
    write_frame_registers(OWNER_MAIN, 1);
    source_permit = frame_first[1] + frame_beats[1];
    sink_stall_percent = 60;
    sink_long_permille = 5;
    sink_long_min = 100;
    sink_long_max = 400;
    wait (in_done > 1);
    repeat (random_range(20, 3000)) @(negedge clk);
    if (out_done > 1) fail("frame 1 ended before the reset in process");
    $display("core reset with %0d residual beats of frame 1 accepted", sink_next - FRAME_OUT_BEATS);
    request_core_reset();
    quiet_streams();
    sink_limit = FRAME_OUT_BEATS;
    csr_lock(OWNER_MAIN);
    csr_access(OWNER_MAIN, 1'b1, ADDR_CTRL, frame_ctrl(0), 1'b1, value, abandoned, acks);
    if (abandoned || acks != 1) fail("first write after the core reset failed");
    csr_unlock(OWNER_MAIN);
    first_frame_after_reset();

    // Register-side reset alone in a transfer, frame 1 running
    sink_limit = 2 * FRAME_OUT_BEATS;
    await_idle(1);
    write_frame_registers(OWNER_MAIN, 1);
    source_permit = frame_first[1] + frame_beats[1];
    wait (in_started > 1);
    repeat (random_range(0, 3000)) @(negedge clk);
    csr_lock(OWNER_MAIN);
    register_read(OWNER_MAIN, ADDR_DELTA, delta_now);
    generation = reg_resets;
    reg_trigger_left = random_range(0, reg_cycles - 1);
    reg_trigger_started = 0;
    reg_trigger_both = 0;
    reg_trigger_armed = 1;
    $display("register-side reset %0d reg_clk cycles into a write", reg_trigger_left);
    csr_access(OWNER_MAIN, 1'b1, ADDR_DELTA, ~delta_now, 1'b0, rdata, abandoned, acks);
    wait (reg_resets != generation);
    read_after_reset(1'b0, value);
    if (value !== delta_now && value !== ~delta_now)
      fail($sformatf("DELTA reads %h after a register-side reset met its write", value));
    if (!abandoned && value !== ~delta_now)
      fail($sformatf("DELTA reads %h after a completed write", value));
    register_expect(OWNER_MAIN, ADDR_DELTA, value, "DELTA read again");
    register_expect(OWNER_MAIN, ADDR_CTRL, frame_ctrl(1), "CTRL after the register-side reset");
    register_expect(OWNER_MAIN, ADDR_MU, frame_mu(1), "MU after the register-side reset");
    csr_unlock(OWNER_MAIN);
    wait (frames_checked > 1);
  endtask

  // Each reset in every cycle of a register transfer, from random traffic.
  task automatic run_reset_cycles();
    int clk_cycles;
    int reg_cycles;
    int reset_reads;
    int ack_cases;
    int repeats;

    random_start();
    measure_transfer(clk_cycles, reg_cycles);

    // Core reset alone, then a few long ones so that an acknowledge inside the reset can be told apart
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset <= clk_cycles + 3; offset++)
        core_reset_case(write[0], offset, CORE_RESET_CYCLES);
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset <= clk_cycles; offset += 4)
        core_reset_case(write[0], offset, 5 * CORE_RESET_CYCLES);

    // Back-to-back reads, the core reset in each cycle of the second
    reset_reads = 0;
    for (int offset = 0; offset <= clk_cycles + 3; offset++)
      core_reset_burst(offset, reset_reads);
    $display("back-to-back reads: core reset at %0d offsets, %0d of %0d reads returned reset values", clk_cycles + 4,
             reset_reads, 6 * (clk_cycles + 4));

    // Core reset after a write's acknowledge
    ack_cases = 0;
    repeats = 0;
    for (int hold = 1; hold <= 6; hold++)
      for (int offset = 0; offset < 8; offset++)
        core_reset_after_ack(hold, offset, CORE_RESET_CYCLES, ack_cases, repeats);
    for (int hold = 20; hold <= 24; hold += 4)
      for (int offset = 0; offset < 8; offset += 3)
        core_reset_after_ack(hold, offset, 5 * CORE_RESET_CYCLES, ack_cases, repeats);
    $display("core reset after a write's acknowledge: %0d cases, %0d writes carried out again", ack_cases, repeats);

    plan_source = SOURCE_VECTORS;
    plan_sink = SINK_CHECK;
    request_core_reset();
    quiet_streams();
    first_frame_after_reset();

    // Register-side reset alone, frame 1 running
    sink_limit = 2 * FRAME_OUT_BEATS;
    await_idle(1);
    write_frame_registers(OWNER_MAIN, 1);
    source_permit = frame_first[1] + frame_beats[1];
    wait (in_started > 1);
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset <= reg_cycles + 2; offset++)
        reg_reset_case(write[0], offset, 1'b0);
    wait (frames_checked > 1);

    // Both together
    plan_source = SOURCE_RANDOM;
    plan_sink = SINK_FREE;
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_FREE;
    checker_on = 0;
    source_stall_percent = 25;
    sink_stall_percent = 30;
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset <= reg_cycles + 2; offset++)
        reg_reset_case(write[0], offset, 1'b1);
    plan_source = SOURCE_VECTORS;
    plan_sink = SINK_CHECK;
    request_both_resets();
    quiet_streams();
    first_frame_after_reset();
  endtask

  // SHADOW COPY CYCLE
  // Rising edges in ps as the clock blocks place them. After clk edge k cycle reads k + 1, and after reg_clk
  // edge n reg_cycle reads n + 1.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint core_edge_ps(longint k);
    return core_low_ps + k * core_period_ps;
  endfunction

  function automatic longint core_edge_after(longint t);
    if (t < core_low_ps) return 0;
    return (t - core_low_ps) / core_period_ps + 1;
  endfunction

  function automatic longint reg_edge_ps(longint n);
    return reg_phase_ps + REG_PERIOD_PS * n;
  endfunction

  // A write is planned on a reg_clk edge that lies clear of every clk edge, so that its request reaches the
  // core the same number of clk edges after it in every trial, whatever the drift between the two clocks.
  function automatic longint plan_sample_edge();
    longint n;
    longint gap;
    n = (now_ps() + COPY_LEAD_PS - reg_phase_ps) / REG_PERIOD_PS;
    do begin
      n++;
      gap = core_edge_ps(core_edge_after(reg_edge_ps(n))) - reg_edge_ps(n);
    end while (gap < EDGE_MARGIN_PS || gap > core_period_ps - EDGE_MARGIN_PS);
    return n;
  endfunction

  // Offsets count clk edges from the first one after the reg_clk edge n that samples csr_req. The request is
  // raised in the reg_clk cycle ahead of that edge.
  task automatic planned_write(input longint n, input logic [15:0] address, input logic [31:0] value,
                               output int ack_offset);
    logic [31:0] unused;
    bit abandoned;
    int acks;
    wait (reg_cycle == n);
    csr_access(OWNER_MAIN, 1'b1, address, value, 1'b0, unused, abandoned, acks);
    if (abandoned || acks != 1)
      fail($sformatf("planned write to %h: abandoned %0d, %0d acknowledges", address, abandoned, acks));
    if (command_raise_reg != n)
      fail($sformatf("planned write to %h was sampled at reg_clk edge %0d, not %0d", address, command_raise_reg, n));
    ack_offset = int'(core_edge_after(reg_edge_ps(command_ack_reg - 1)) - core_edge_after(reg_edge_ps(n)));
  endtask

  // One trial from a core reset. The segment from frame first holds the frames on the old value first, the
  // segment after it the frames on the new value throughout, and a trial runs the inputs of the first.
  task automatic copy_trial(input int first, input logic [15:0] address, input string name, input int offset,
                            output copy_outcome_t outcome);
    int taken;
    int late_match [COPY_FRAMES];
    int taken_match [COPY_FRAMES];
    int ack_offset;
    longint edge_index;
    longint target;
    logic [68:0] got;
    logic [31:0] new_value;
    logic [31:0] old_value;
    string verdict;
    taken = first + COPY_FRAMES;
    new_value = (address == ADDR_CTRL) ? frame_ctrl(first + 1) : (address == ADDR_MU) ? frame_mu(first + 1) : frame_delta(first + 1);
    old_value = (address == ADDR_CTRL) ? frame_ctrl(first) : (address == ADDR_MU) ? frame_mu(first) : frame_delta(first);

    // Weights cleared, old values in
    plan_source = SOURCE_OFF;
    plan_sink = SINK_FREE;
    request_core_reset();
    wait (rst_n);
    write_frame_registers(OWNER_MAIN, first);
    await_idle(first);
    in_started = first;
    in_done = first;
    out_done = first;
    sink_next = first * FRAME_OUT_BEATS;
    sink_limit = (first + COPY_FRAMES) * FRAME_OUT_BEATS;
    sink_mode = SINK_RECORD;
    source_next = frame_first[first];
    source_permit = source_next;
    source_mode = SOURCE_VECTORS;

    // New value and frame start
    edge_index = plan_sample_edge();
    target = core_edge_after(reg_edge_ps(edge_index)) + longint'(offset);
    fork
      planned_write(edge_index, address, new_value, ack_offset);
      begin
        wait (cycle == target);
        source_permit = frame_first[taken - 1] + frame_beats[taken - 1];
      end
    join
    wait (in_started > first);
    if (offer_cycle[first] != target)
      fail($sformatf("%s trial at offset %0d: channel 0 was offered at clk edge %0d, planned for %0d", name, offset,
                     offer_cycle[first], target));
    register_expect(OWNER_MAIN, address, new_value, $sformatf("%s after its write at offset %0d", name, offset));
    wait (out_done >= taken);

    // Residuals against both segments
    for (int j = 0; j < COPY_FRAMES; j++) begin
      late_match[j] = 0;
      taken_match[j] = 0;
      for (int i = 0; i < FRAME_OUT_BEATS; i++) begin
        got = record_mem[(first + j) * FRAME_OUT_BEATS + i];
        if (got === out_mem[(first + j) * FRAME_OUT_BEATS + i][68:0]) late_match[j]++;
        if (got === out_mem[(taken + j) * FRAME_OUT_BEATS + i][68:0]) taken_match[j]++;
      end
    end
    outcome = COPY_MIXED;
    verdict = "no clean outcome";
    if (late_match[0] + late_match[1] + late_match[2] == COPY_FRAMES * FRAME_OUT_BEATS) begin
      outcome = COPY_OLD;
      verdict = "the frame ran on the old value";
    end else if (taken_match[0] + taken_match[1] + taken_match[2] == COPY_FRAMES * FRAME_OUT_BEATS) begin
      outcome = COPY_NEW;
      verdict = "the frame ran on the new value";
    end
    $display("copy cycle: %s %h to %h at offset %0d, csr_ack at %0d: %s", name, old_value, new_value, offset,
             ack_offset, verdict);
    if (outcome != COPY_MIXED) return;
    if (late_match[0] != FRAME_OUT_BEATS)
      fail($sformatf("%s at offset %0d: %0d of 512 residual beats of the frame from the clear are as expected", name,
                     offset, late_match[0]));
    else if (late_match[1] != FRAME_OUT_BEATS && taken_match[1] != FRAME_OUT_BEATS)
      fail($sformatf("%s at offset %0d: the frame mixes the old and new values, the next frame has %0d of 512 beats of the old value's residuals and %0d of the new value's",
                     name, offset, late_match[1], taken_match[1]));
    else
      fail($sformatf("%s at offset %0d: the frame after the copy did not run on the new value, %0d of 512 beats as expected",
                     name, offset, late_match[1] == FRAME_OUT_BEATS ? late_match[2] : taken_match[2]));
  endtask

  // The copy cycle is the latest offset whose frame still runs on the old value. It is found on the first
  // register by bisection between an offset where the block leaves idle before the write is sampled and one
  // where the write is acknowledged before the frame is offered. The other two registers must change at the
  // same offset, and every register must give old, old and new values just after, in and before the copy.
  task automatic run_copy_cycle();
    logic [15:0] addresses [3];
    string names [3];
    copy_outcome_t seen [int];
    copy_outcome_t outcome;
    logic [31:0] first_values [3];
    logic [31:0] next_values [3];
    int first;
    int differ;
    int low;
    int high;
    int middle;
    int copy_offset;
    int last_old;
    int first_new;
    int ack_offset;
    longint edge_index;

    // Case layout
    if (frame_count != 6 * COPY_FRAMES) begin
      abort_run($sformatf("%s has %0d frames, not three pairs of %0d-frame segments", case_name, frame_count, COPY_FRAMES));
      return;
    end
    for (int k = 0; k < frame_count; k++) frame_base[k] = k - k % COPY_FRAMES;
    for (int pair = 0; pair < 3; pair++) begin
      first = 2 * COPY_FRAMES * pair;
      first_values[0] = frame_ctrl(first);
      first_values[1] = frame_mu(first);
      first_values[2] = frame_delta(first);
      next_values[0] = frame_ctrl(first + 1);
      next_values[1] = frame_mu(first + 1);
      next_values[2] = frame_delta(first + 1);
      differ = 0;
      for (int r = 0; r < 3; r++)
        if (first_values[r] != next_values[r]) begin
          differ++;
          addresses[pair] = (r == 0) ? ADDR_CTRL : (r == 1) ? ADDR_MU : ADDR_DELTA;
          names[pair] = (r == 0) ? "CTRL" : (r == 1) ? "MU" : "DELTA";
        end
      for (int k = first + 2; k < first + 2 * COPY_FRAMES; k++)
        if (frame_mem[k][159:64] != frame_mem[first + 1][159:64]) differ = 0;
      for (int j = 0; j < COPY_FRAMES; j++) begin
        if (frame_beats[first + j] != frame_beats[first + COPY_FRAMES + j]) differ = 0;
        for (int i = 0; i < frame_beats[first + j]; i++)
          if (in_mem[frame_first[first + j] + i] != in_mem[frame_first[first + COPY_FRAMES + j] + i]) differ = 0;
      end
      if (differ != 1) begin
        abort_run($sformatf("%s: segments from frame %0d do not change one register on the same inputs", case_name, first));
        return;
      end
    end
    quiet_streams();

    // Acknowledge of a write planned like the trials' writes, with the block idle
    await_idle(0);
    edge_index = plan_sample_edge();
    planned_write(edge_index, addresses[0], first_values[0], ack_offset);
    $display("copy cycle: a planned write is acknowledged at offset %0d", ack_offset);

    // First register, bisection
    low = COPY_EARLIEST;
    high = ack_offset;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      copy_trial(0, addresses[0], names[0], middle, outcome);
      seen[middle] = outcome;
      if (outcome == COPY_MIXED) return;
      if (outcome == COPY_OLD) low = middle;
      else high = middle;
    end
    copy_offset = low;
    for (int offset = copy_offset - 1; offset <= copy_offset + 1; offset++)
      if (!seen.exists(offset)) begin
        copy_trial(0, addresses[0], names[0], offset, outcome);
        seen[offset] = outcome;
        if (outcome == COPY_MIXED) return;
      end
    last_old = COPY_EARLIEST - 1;
    first_new = ack_offset + 1;
    foreach (seen[offset]) begin
      if (seen[offset] == COPY_OLD && offset > last_old) last_old = offset;
      if (seen[offset] == COPY_NEW && offset < first_new) first_new = offset;
    end
    if (last_old != copy_offset || first_new != copy_offset + 1 || seen[copy_offset - 1] != COPY_OLD)
      fail($sformatf("%s: outcomes do not change once from old to new values, old up to offset %0d, new from %0d",
                     names[0], last_old, first_new));

    // Other registers at the same offsets
    for (int pair = 1; pair < 3; pair++)
      for (int offset = copy_offset - 1; offset <= copy_offset + 1; offset++) begin
        copy_trial(2 * COPY_FRAMES * pair, addresses[pair], names[pair], offset, outcome);
        if (outcome == COPY_MIXED) return;
        if (outcome != ((offset <= copy_offset) ? COPY_OLD : COPY_NEW))
          fail($sformatf("%s written at offset %0d: the frame ran on the %s value, %s changes at offset %0d",
                         names[pair], offset, outcome == COPY_OLD ? "old" : "new", names[0], copy_offset + 1));
      end
    if (fail_count == 0)
      $display("copy cycle: CTRL, MU and DELTA written at offset %0d are after the copy, at %0d in the copy cycle and at %0d before it",
               copy_offset - 1, copy_offset, copy_offset + 1);
  endtask

  // MAIN
  initial begin : main
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload", "stalls", "reset_traffic", "reset_cycles": load_case("workload");
      "malformed": load_case("malformed");
      "regs": load_case("mustep");
      "fullrate": load_case("silence");
      "realign": load_case("realign");
      "rounding": load_case("rounding");
      "copy_cycle": load_case("copy_cycle");
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    wait (!stopped);
    for (int k = 0; k < frame_count; k++)
      if (frame_cut[k] && test_name != "realign")
        abort_run($sformatf("case %s has a core reset ahead of frame %0d, which only the realign test drives", case_name, k));
    if ((test_name == "reset_traffic" || test_name == "reset_cycles") && frame_count < 2)
      abort_run("the reset tests need two frames of the workload case");
    cycle_budget = 60000 + 12000 * longint'(frame_count);
    if (test_name == "stalls") cycle_budget = 100000;
    if (test_name == "reset_traffic") cycle_budget = 90000;
    if (test_name == "reset_cycles") cycle_budget = 170000;

    // Power-up: both resets from time zero, then the first beat is offered after the clear pass
    wait (rst_n && reg_rst_n);
    last_progress = cycle;

    // A core reset shorter than the multicycle paths allow, only to show the check fail
    if ($value$plusargs("reset_pulse=%d", reset_pulse) && reset_pulse > 0) begin
      $display("core reset pulse of %0d clk cycles", reset_pulse);
      core_reset_next = reset_pulse;
      request_core_reset();
      wait (rst_n);
      core_reset_next = CORE_RESET_CYCLES;
    end

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "malformed": run_malformed();
      "fullrate": run_fullrate();
      "regs": run_regs();
      "reset_traffic": run_reset_traffic();
      "reset_cycles": run_reset_cycles();
      "realign": run_realign();
      "rounding": run_rounding();
      "copy_cycle": run_copy_cycle();
      default: ;
    endcase

    // Nothing may follow the last frame
    fullrate = 0;
    source_mode = SOURCE_OFF;
    repeat (300) @(negedge clk);
    if (sink_mode != SINK_FREE && sink_next != sink_limit)
      fail($sformatf("%0d residual beats of %0d arrived", sink_next, sink_limit));
    if (stopped) $finish;
    $display("%s: %0d clk cycles", test_name, cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s ended with %0d failures", test_name, fail_count);
    $finish;
  end

endmodule
