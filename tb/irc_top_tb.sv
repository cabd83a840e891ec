// Mossback-IRC block bench
module irc_top_tb;
  import irc_pkg::*;

  // stimulus entries {op[3:0], arg[11:0], data[63:0]}; expectations {tag[3:0], segment[11:0], due[15:0], data[63:0]}
  localparam int ENTRY_W = 80;
  localparam int EXP_W = 96;
  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 8192;
  localparam int EVD_DEPTH = 512;
  localparam int ERR_DEPTH = 2048;
  localparam int MAX_REPORTS = 20;
  localparam int SETTLE_CYCLES = 200;
  // doc/interface.rst, Reset: s_axis_tready is already low when sampled at the fourth edge with
  // rst_n low, the other outputs are low from the fifth, and s_axis_tready rises at the sixth
  // edge with rst_n high
  localparam int RESET_QUIET_EDGE = 4;
  localparam int RESET_READY_EDGE = 6;

  // stimulus operations
  localparam logic [3:0] OP_BEAT = 4'h0;
  localparam logic [3:0] OP_RESET = 4'h1;
  localparam logic [3:0] OP_DRAIN = 4'h2;
  localparam logic [3:0] OP_OREADY = 4'h3;
  localparam logic [3:0] OP_WAIT = 4'h4;
  localparam logic [3:0] OP_IVALID = 4'h5;
  localparam logic [3:0] OP_MARK = 4'h6;
  localparam logic [3:0] OP_WATCHDOG = 4'h7;
  localparam logic [3:0] OP_END = 4'hF;

  // expectation tags
  localparam logic [3:0] TAG_LAST = 4'h2;
  localparam logic [3:0] TAG_END = 4'hF;

  // output ready modes
  localparam logic [11:0] READY_HIGH = 12'd0;
  localparam logic [11:0] READY_RANDOM = 12'd1;
  localparam logic [11:0] READY_LOW = 12'd2;
  localparam logic [11:0] READY_COUNT = 12'd3;

  // marks
  localparam logic [11:0] MARK_EVD_FIGURE = 12'd1;
  localparam logic [11:0] MARK_BLOCK_FIGURE = 12'd2;
  localparam logic [11:0] MARK_WINDOW_START = 12'd3;
  localparam logic [11:0] MARK_WINDOW_END = 12'd4;
  localparam logic [11:0] MARK_LATENCY_EVD = 12'd5;
  localparam logic [11:0] MARK_LATENCY_BLOCK = 12'd6;

  // reset arguments: present the next entry's beat in the cycle that ends with the reset's
  // fourth edge, the first at which s_axis_tready must be low
  localparam logic [11:0] RESET_PROBE = 12'd1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic sts_evd_done;
  logic sts_evd_ctx;
  logic [3:0] sts_rank;
  logic sts_err;
  logic [3:0] sts_err_code;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  irc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .sts_evd_done(sts_evd_done),
    .sts_evd_ctx(sts_evd_ctx),
    .sts_rank(sts_rank),
    .sts_err(sts_err),
    .sts_err_code(sts_err_code),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [ENTRY_W-1:0] in_mem [IN_DEPTH];
  logic [EXP_W-1:0] out_mem [OUT_DEPTH];
  logic [EXP_W-1:0] evd_mem [EVD_DEPTH];
  logic [EXP_W-1:0] err_mem [ERR_DEPTH];
  logic [EXP_W-1:0] zero_mem [ERR_DEPTH];

  // run state
  string test_name = "workload";
  string case_dir = "";
  real period_ns = 0.8889;
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  longint cycle = 0;
  longint watchdog_limit = 64'd2000000;
  int failures = 0;
  int segment = 0;
  bit in_reset = 1'b0;
  int reset_edges = 0;
  // edges with rst_n high since the last reset ended, while s_axis_tready is checked; -1 after
  int release_edges = -1;
  // a beat presented at the reset's fourth edge (RESET_PROBE), and whether it was taken there
  bit probe_reset = 1'b0;
  bit probe_taken = 1'b0;

  // stimulus state
  int in_ptr = 0;
  bit op_started = 1'b0;
  longint op_count = 0;
  bit s_fire = 1'b0;
  bit s_presented = 1'b0;
  int gap_left = 0;
  logic [15:0] ivalid_gap_prob = 16'd0;
  logic [15:0] ivalid_long_prob = 16'd0;
  int ivalid_long_len = 0;
  int ivalid_long_left = 0;

  // output ready state
  logic [11:0] oready_mode = READY_HIGH;
  logic [15:0] oready_low_prob = 16'd0;
  logic [15:0] oready_long_prob = 16'd0;
  int oready_long_len = 0;
  int oready_long_left = 0;
  int oready_count_left = 0;
  int oready_hold_left = 0;

  // checking state
  int out_ptr = 0;
  int evd_ptr = 0;
  int err_ptr = 0;
  int zero_ptr = 0;
  bit m_hold = 1'b0;
  logic [63:0] m_hold_data = 64'd0;
  logic m_hold_last = 1'b0;
  longint out_beats = 0;
  longint evd_events = 0;
  longint err_events = 0;

  // figures
  bit evd_figure_on = 1'b0;
  longint evd_last_cycle = -1;
  longint evd_max_interval = 0;
  int evd_figure_count = 0;
  bit block_figure_on = 1'b0;
  longint block_last_cycle = -1;
  longint block_max_interval = 0;
  int block_figure_count = 0;
  int latency_kind = 0;
  bit latency_armed = 1'b0;
  bit latency_running = 1'b0;
  longint latency_start = 0;

  function automatic logic [3:0] entry_op(input logic [ENTRY_W-1:0] e);
    return e[79:76];
  endfunction

  function automatic logic [11:0] entry_arg(input logic [ENTRY_W-1:0] e);
    return e[75:64];
  endfunction

  function automatic logic [63:0] entry_data(input logic [ENTRY_W-1:0] e);
    return e[63:0];
  endfunction

  function automatic logic [3:0] exp_tag(input logic [EXP_W-1:0] x);
    return x[95:92];
  endfunction

  function automatic int exp_segment(input logic [EXP_W-1:0] x);
    return int'(x[91:80]);
  endfunction

  function automatic int exp_due(input logic [EXP_W-1:0] x);
    return int'(x[79:64]);
  endfunction

  function automatic logic [63:0] exp_data(input logic [EXP_W-1:0] x);
    return x[63:0];
  endfunction

  // xorshift32, independent of the simulator's random generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] v;
    v = state;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

  function automatic bit draw(input logic [15:0] probability);
    random_state = next_random(random_state);
    return random_state[31:16] < probability;
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d segment %0d: %s", cycle, segment, what);
    end
    if (failures == MAX_REPORTS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (evd_figure_on && evd_figure_count >= 2) begin
      $display("FIGURE evd_cycles %0d", evd_max_interval);
    end
    if (block_figure_on && block_figure_count >= 3) begin
      $display("FIGURE block_cycles %0d", block_max_interval);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // expectations of the current segment
  function automatic bit pending_in(input logic [EXP_W-1:0] x);
    return exp_tag(x) != TAG_END && exp_segment(x) == segment;
  endfunction

  // an expectation whose packet was sent before the current entry
  function automatic bit overdue(input logic [EXP_W-1:0] x);
    return pending_in(x) && exp_due(x) < in_ptr;
  endfunction

  function automatic bit all_received();
    return !overdue(out_mem[out_ptr]) && !overdue(evd_mem[evd_ptr])
      && !overdue(err_mem[err_ptr]) && !overdue(zero_mem[zero_ptr]);
  endfunction

  task automatic skip_to_segment();
    while (exp_tag(out_mem[out_ptr]) != TAG_END && exp_segment(out_mem[out_ptr]) < segment) out_ptr++;
    while (exp_tag(evd_mem[evd_ptr]) != TAG_END && exp_segment(evd_mem[evd_ptr]) < segment) evd_ptr++;
    while (exp_tag(err_mem[err_ptr]) != TAG_END && exp_segment(err_mem[err_ptr]) < segment) err_ptr++;
    while (exp_tag(zero_mem[zero_ptr]) != TAG_END && exp_segment(zero_mem[zero_ptr]) < segment) zero_ptr++;
  endtask

  task automatic report_missing();
    if (pending_in(out_mem[out_ptr])) begin
      fail($sformatf("output beat %0d never came: expected %h last %0d", out_ptr,
        exp_data(out_mem[out_ptr]), exp_tag(out_mem[out_ptr]) == TAG_LAST));
    end
    if (pending_in(evd_mem[evd_ptr])) begin
      fail($sformatf("decomposition event %0d never came: expected ctx %0d rank %0d", evd_ptr,
        exp_data(evd_mem[evd_ptr]) >> 4, exp_data(evd_mem[evd_ptr]) & 64'hF));
    end
    if (pending_in(err_mem[err_ptr])) begin
      fail($sformatf("stream error %0d never came: expected code %0d", err_ptr, exp_data(err_mem[err_ptr])));
    end
    if (pending_in(zero_mem[zero_ptr])) begin
      fail($sformatf("zero-energy error %0d never came", zero_ptr));
    end
  endtask

  // output beat
  task automatic check_beat();
    logic [EXP_W-1:0] e;
    e = out_mem[out_ptr];
    if (!pending_in(e)) begin
      fail($sformatf("unexpected output beat %h last %0d", m_axis_tdata, m_axis_tlast));
    end else begin
      if (m_axis_tdata !== exp_data(e) || m_axis_tlast !== (exp_tag(e) == TAG_LAST)) begin
        fail($sformatf("output beat %0d: expected %h last %0d, got %h last %0d", out_ptr,
          exp_data(e), exp_tag(e) == TAG_LAST, m_axis_tdata, m_axis_tlast));
      end
      out_ptr++;
    end
    out_beats++;
    if (m_axis_tlast === 1'b1) begin
      if (block_figure_on) begin
        block_figure_count++;
        if (block_figure_count >= 3 && cycle - block_last_cycle > block_max_interval) begin
          block_max_interval = cycle - block_last_cycle;
        end
        block_last_cycle = cycle;
      end
      if (latency_running && latency_kind == 2) begin
        latency_done(cycle - latency_start);
      end
    end
  endtask

  // status pulses
  task automatic check_status();
    logic [EXP_W-1:0] e;
    if (sts_evd_done === 1'b1) begin
      e = evd_mem[evd_ptr];
      if (!pending_in(e)) begin
        fail($sformatf("unexpected decomposition event ctx %0d rank %0d", sts_evd_ctx, sts_rank));
      end else begin
        if ({sts_evd_ctx, sts_rank} !== exp_data(e)[4:0]) begin
          fail($sformatf("decomposition event %0d: expected ctx %0d rank %0d, got ctx %0d rank %0d", evd_ptr,
            exp_data(e)[4], exp_data(e)[3:0], sts_evd_ctx, sts_rank));
        end
        evd_ptr++;
      end
      evd_events++;
      if (evd_figure_on) begin
        evd_figure_count++;
        if (evd_figure_count >= 2 && cycle - evd_last_cycle > evd_max_interval) begin
          evd_max_interval = cycle - evd_last_cycle;
        end
        evd_last_cycle = cycle;
      end
      if (latency_running && latency_kind == 1) begin
        latency_done(cycle - latency_start);
      end
    end else if (sts_evd_done !== 1'b0) begin
      fail("sts_evd_done unknown");
    end
    if (sts_err === 1'b1) begin
      err_events++;
      if (sts_err_code == ERR_ZERO_E) begin
        e = zero_mem[zero_ptr];
        if (!pending_in(e)) begin
          fail("unexpected zero-energy error (code 7)");
        end else begin
          zero_ptr++;
        end
      end else begin
        e = err_mem[err_ptr];
        if (!pending_in(e)) begin
          fail($sformatf("unexpected error code %0d", sts_err_code));
        end else begin
          if (sts_err_code !== exp_data(e)[3:0]) begin
            fail($sformatf("stream error %0d: expected code %0d, got %0d", err_ptr, exp_data(e)[3:0], sts_err_code));
          end
          err_ptr++;
        end
      end
    end else if (sts_err !== 1'b0) begin
      fail("sts_err unknown");
    end
  endtask

  task automatic latency_done(input longint cycles);
    latency_running = 1'b0;
    if (latency_kind == 1) begin
      $display("FIGURE latency_evd_cycles %0d", cycles);
      if (cycles > LATENCY_EVD_MAX) begin
        fail($sformatf("decomposition latency %0d above LATENCY_EVD_MAX %0d", cycles, LATENCY_EVD_MAX));
      end
    end else begin
      $display("FIGURE latency_block_cycles %0d", cycles);
      if (cycles > LATENCY_BLOCK_MAX) begin
        fail($sformatf("block latency %0d above LATENCY_BLOCK_MAX %0d", cycles, LATENCY_BLOCK_MAX));
      end
    end
  endtask

  // s_axis_tready low when sampled at the fourth edge with rst_n low and after it
  task automatic check_reset_ready();
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready %b when sampled at reset edge %0d", s_axis_tready, reset_edges + 1));
    end
  endtask

  // outputs held in reset, from the fifth edge with rst_n low (m_axis_tdata is not reset)
  task automatic check_reset_outputs();
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0) begin
      fail($sformatf("m_axis_tvalid %b m_axis_tlast %b not low at reset edge %0d", m_axis_tvalid, m_axis_tlast,
        reset_edges));
    end
    if (sts_evd_done !== 1'b0 || sts_err !== 1'b0) begin
      fail($sformatf("status pulse at reset edge %0d", reset_edges));
    end
    if (sts_evd_ctx !== 1'b0 || sts_rank !== 4'd0 || sts_err_code !== 4'd0) begin
      fail($sformatf("status outputs ctx %b rank %h code %h not low at reset edge %0d", sts_evd_ctx, sts_rank,
        sts_err_code, reset_edges));
    end
  endtask

  // s_axis_tready low for the first edges with rst_n high, high from the sixth: buffers are empty then
  task automatic check_release_ready();
    release_edges++;
    if (release_edges < RESET_READY_EDGE && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready %b at edge %0d after reset, before edge %0d", s_axis_tready, release_edges,
        RESET_READY_EDGE));
    end
    if (release_edges == RESET_READY_EDGE) begin
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready %b at edge %0d after reset, not high", s_axis_tready, release_edges));
      end
      release_edges = -1;
    end
  endtask

  // AXI rule: a stalled beat stays valid and unchanged
  task automatic check_output_hold();
    if (m_hold) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid dropped before its transfer");
      end else if (m_axis_tdata !== m_hold_data || m_axis_tlast !== m_hold_last) begin
        fail($sformatf("stalled beat changed from %h last %0d to %h last %0d",
          m_hold_data, m_hold_last, m_axis_tdata, m_axis_tlast));
      end
    end
    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
      fail("m_axis_tvalid unknown");
    end
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready unknown");
    end
  endtask

  // output ready for the coming edge
  task automatic drive_output_ready();
    logic ready;
    ready = 1'b1;
    case (oready_mode)
      READY_RANDOM: begin
        if (oready_long_left > 0) begin
          oready_long_left--;
          ready = 1'b0;
        end else if (draw(oready_long_prob)) begin
          oready_long_left = oready_long_len;
          ready = 1'b0;
        end else begin
          ready = !draw(oready_low_prob);
        end
      end
      READY_LOW: ready = 1'b0;
      READY_COUNT: begin
        if (oready_count_left > 0) begin
          ready = 1'b1;
        end else if (oready_hold_left > 0) begin
          oready_hold_left--;
          ready = 1'b0;
        end else begin
          ready = 1'b1;
        end
      end
      default: ready = 1'b1;
    endcase
    m_axis_tready = ready;
  endtask

  // input gap for the coming edge
  function automatic bit input_gap();
    if (ivalid_long_left > 0) begin
      ivalid_long_left--;
      return 1'b1;
    end
    if (draw(ivalid_long_prob)) begin
      ivalid_long_left = ivalid_long_len;
      return 1'b1;
    end
    return draw(ivalid_gap_prob);
  endfunction

  // operations that take no time
  task automatic run_instant_ops();
    logic [ENTRY_W-1:0] e;
    bit again;
    again = 1'b1;
    while (again) begin
      e = in_mem[in_ptr];
      again = 1'b1;
      case (entry_op(e))
        OP_OREADY: begin
          oready_mode = entry_arg(e);
          oready_low_prob = entry_data(e)[15:0];
          oready_long_prob = entry_data(e)[31:16];
          oready_long_len = int'(entry_data(e)[47:32]);
          oready_long_left = 0;
          oready_count_left = int'(entry_data(e)[15:0]);
          oready_hold_left = int'(entry_data(e)[63:32]);
        end
        OP_IVALID: begin
          ivalid_gap_prob = entry_data(e)[15:0];
          ivalid_long_prob = entry_data(e)[31:16];
          ivalid_long_len = int'(entry_data(e)[47:32]);
          ivalid_long_left = 0;
        end
        OP_MARK: begin
          case (entry_arg(e))
            MARK_EVD_FIGURE: evd_figure_on = 1'b1;
            MARK_BLOCK_FIGURE: block_figure_on = 1'b1;
            MARK_WINDOW_START: $display("FIGURE window_start_ns %0d", longint'($realtime));
            MARK_WINDOW_END: $display("FIGURE window_end_ns %0d", longint'($realtime));
            MARK_LATENCY_EVD: begin
              latency_armed = 1'b1;
              latency_kind = 1;
            end
            MARK_LATENCY_BLOCK: begin
              latency_armed = 1'b1;
              latency_kind = 2;
            end
            default: fail("unknown mark in case file");
          endcase
        end
        OP_WATCHDOG: watchdog_limit = longint'(entry_data(e));
        default: again = 1'b0;
      endcase
      if (again) in_ptr++;
    end
  endtask

  task automatic next_op();
    in_ptr++;
    op_started = 1'b0;
    s_presented = 1'b0;
  endtask

  // one clock cycle, at the falling edge
  task automatic cycle_step();
    logic [ENTRY_W-1:0] e;
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles at case entry %0d", cycle, in_ptr));
      report_missing();
      finish_run();
    end

    // transfers of the edge just passed
    if (s_fire) begin
      if (latency_armed && s_axis_tlast) begin
        latency_armed = 1'b0;
        latency_running = 1'b1;
        latency_start = cycle - 1;
      end
      next_op();
    end
    if (in_reset) begin
      reset_edges++;
    end

    // observed outputs
    if (in_reset) begin
      if (reset_edges >= RESET_QUIET_EDGE - 1) begin
        check_reset_ready();
      end
      if (reset_edges >= RESET_QUIET_EDGE) begin
        check_reset_outputs();
      end
    end else if (segment > 0) begin
      if (release_edges >= 0) begin
        check_release_ready();
      end
      check_output_hold();
      check_status();
    end

    // stimulus
    run_instant_ops();
    e = in_mem[in_ptr];
    s_axis_tvalid = 1'b0;
    case (entry_op(e))
      OP_BEAT: begin
        if (!op_started) begin
          op_started = 1'b1;
          gap_left = int'(entry_arg(e)[10:0]);
        end
        if (s_presented) begin
          s_axis_tvalid = 1'b1;
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (!input_gap()) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = entry_data(e);
          s_axis_tlast = entry_arg(e)[11];
          s_presented = 1'b1;
        end
      end
      OP_RESET: begin
        if (!op_started) begin
          op_started = 1'b1;
          op_count = longint'(RESET_CYCLES) + longint'(entry_data(e));
          probe_reset = entry_arg(e) == RESET_PROBE;
          probe_taken = 1'b0;
          if (probe_reset && entry_op(in_mem[in_ptr + 1]) != OP_BEAT) begin
            fail($sformatf("reset probe at case entry %0d is not followed by a beat", in_ptr));
            finish_run();
          end
          in_reset = 1'b1;
          reset_edges = 0;
          rst_n = 1'b0;
          latency_armed = 1'b0;
          latency_running = 1'b0;
        end else begin
          if (longint'(reset_edges) >= op_count) begin
            rst_n = 1'b1;
            in_reset = 1'b0;
            release_edges = 0;
            segment++;
            skip_to_segment();
            m_hold = 1'b0;
            next_op();
            // a probe beat taken in reset was delivered as far as the source can see
            if (probe_taken) begin
              next_op();
            end
            probe_reset = 1'b0;
            run_instant_ops();
            e = in_mem[in_ptr];
            if (entry_op(e) == OP_BEAT && entry_arg(e)[10:0] == 11'd0) begin
              op_started = 1'b1;
              gap_left = 0;
              s_presented = 1'b1;
              s_axis_tvalid = 1'b1;
              s_axis_tdata = entry_data(e);
              s_axis_tlast = entry_arg(e)[11];
            end
          end
        end
      end
      OP_DRAIN, OP_END: begin
        if (!op_started) begin
          op_started = 1'b1;
          op_count = 0;
        end
        if (all_received()) begin
          op_count++;
          if (op_count > (entry_op(e) == OP_END ? longint'(SETTLE_CYCLES) : longint'(entry_data(e)[31:0]))) begin
            if (entry_op(e) == OP_END) begin
              finish_run();
            end
            next_op();
          end
        end
      end
      OP_WAIT: begin
        if (!op_started) begin
          op_started = 1'b1;
          op_count = longint'(entry_data(e));
        end
        if (op_count > 0) begin
          op_count--;
        end else begin
          next_op();
        end
      end
      default: begin
        fail($sformatf("unknown case entry %h at %0d", e, in_ptr));
        finish_run();
      end
    endcase

    // output side for the coming edge
    if (in_reset) begin
      m_axis_tready = 1'b0;
      s_axis_tvalid = 1'b0;
      if (probe_reset && reset_edges == RESET_QUIET_EDGE - 1) begin
        e = in_mem[in_ptr + 1];
        s_axis_tvalid = 1'b1;
        s_axis_tdata = entry_data(e);
        s_axis_tlast = entry_arg(e)[11];
        if (s_axis_tready === 1'b1) begin
          fail($sformatf("probe beat %h taken at reset edge %0d", entry_data(e), RESET_QUIET_EDGE));
          probe_taken = 1'b1;
        end
      end
    end else begin
      drive_output_ready();
    end
    s_fire = s_axis_tvalid && s_axis_tready && !in_reset;
    m_hold = 1'b0;
    if (!in_reset && segment > 0 && m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) begin
        check_beat();
        if (oready_mode == READY_COUNT && oready_count_left > 0) begin
          oready_count_left--;
        end
      end else begin
        m_hold = 1'b1;
        m_hold_data = m_axis_tdata;
        m_hold_last = m_axis_tlast;
      end
    end
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // from power-up: the first reset of the case is then the block's only reset
    if ($test$plusargs("power_up")) begin
      rst_n = 1'b1;
    end
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = {OP_END, 76'd0};
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = {TAG_END, 92'd0};
    for (int i = 0; i < EVD_DEPTH; i++) evd_mem[i] = {TAG_END, 92'd0};
    for (int i = 0; i < ERR_DEPTH; i++) begin
      err_mem[i] = {TAG_END, 92'd0};
      zero_mem[i] = {TAG_END, 92'd0};
    end
    case_dir = {"tests/cases/", test_name, "/"};
    $readmemh({case_dir, "in.hex"}, in_mem);
    $readmemh({case_dir, "out.hex"}, out_mem);
    $readmemh({case_dir, "evd.hex"}, evd_mem);
    $readmemh({case_dir, "err.hex"}, err_mem);
    $readmemh({case_dir, "zero.hex"}, zero_mem);
    $display("irc_top_tb: test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    forever begin
      @(negedge clk);
      cycle_step();
    end
  end

endmodule
