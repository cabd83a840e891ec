// Mossback-IRC lone tile bench
module irc_tile_tb;
  import irc_pkg::*;

  localparam int ENTRY_W = 80;
  localparam int IN_DEPTH = 16384;
  localparam int EXP_DEPTH = 4096;
  localparam int MAX_REPORTS = 20;
  localparam int ARW = 2 * ANG_W;
  localparam int FORWARD_WAIT = 8;
  // The first engine result of a two-sided step shows on the exchange outputs in this
  // cycle: the tile's control register, schedule cycle 22 of engines 1 and 2, and the
  // engine's 19 cycles to its x result.  Until then the outputs hold still.
  localparam int STEP_FIRST_RESULT = TILE_CTL_STAGE + 22 + 19;

  // stimulus operations
  localparam logic [3:0] OP_RESET = 4'h1;
  localparam logic [3:0] OP_SHIFT = 4'h2;
  localparam logic [3:0] OP_SWAP = 4'h3;
  localparam logic [3:0] OP_STEP = 4'h4;
  localparam logic [3:0] OP_COLS = 4'h5;
  localparam logic [3:0] OP_ENERGY = 4'h6;
  localparam logic [3:0] OP_WAIT = 4'h7;
  localparam logic [3:0] OP_FORWARD = 4'h8;
  localparam logic [3:0] OP_MARK = 4'h9;
  localparam logic [3:0] OP_WATCHDOG = 4'hA;
  localparam logic [3:0] OP_FEED = 4'hB;
  localparam logic [3:0] OP_END = 4'hF;
  localparam logic [3:0] TAG_END = 4'hF;

  // step argument bits
  localparam int STEP_REPLAY = 0;
  localparam int STEP_DRIVE = 1;
  localparam int STEP_ROW_DELAY = 2;
  localparam int STEP_COL_DELAY = 5;
  localparam int STEP_ROW_EAST = 8;
  localparam int STEP_COL_SOUTH = 9;
  localparam int STEP_TAIL = 10;
  localparam int STEP_FEED_AT = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic diag_en = 1'b1;
  logic edge_n = 1'b1;
  logic edge_w = 1'b1;
  logic ctl_step = 1'b0;
  logic ctl_replay = 1'b0;
  logic ctl_swap = 1'b0;
  logic ctl_energy = 1'b0;
  logic ctl_shift = 1'b0;
  logic [ARW-1:0] arow_w_i = '0;
  logic [ARW-1:0] arow_e_o;
  logic [ARW-1:0] arow_e_i = '0;
  logic [ARW-1:0] arow_w_o;
  logic [ARW-1:0] acol_n_i = '0;
  logic [ARW-1:0] acol_s_o;
  logic [ARW-1:0] acol_s_i = '0;
  logic [ARW-1:0] acol_n_o;
  logic [XW-1:0] xn_i = '0;
  logic [XW-1:0] xn_o;
  logic [XW-1:0] xs_o;
  logic [XW-1:0] xw_i = '0;
  logic [XW-1:0] xw_o;
  logic [XW-1:0] xe_o;
  logic [SHW-1:0] sh_w_i = '0;
  logic [SHW-1:0] sh_e_o;
  logic [SHW-1:0] sh_w_o;
  logic [ENW:0] en_e_i = {1'b1, {ENW{1'b0}}};
  logic [ENW:0] en_w_o;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  // lone tile: the south row exchange, the east column exchange and the shadow chain loop back
  irc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .diag_en(diag_en),
    .edge_n(edge_n),
    .edge_w(edge_w),
    .ctl_step(ctl_step),
    .ctl_replay(ctl_replay),
    .ctl_swap(ctl_swap),
    .ctl_energy(ctl_energy),
    .ctl_shift(ctl_shift),
    .arow_w_i(arow_w_i),
    .arow_e_o(arow_e_o),
    .arow_e_i(arow_e_i),
    .arow_w_o(arow_w_o),
    .acol_n_i(acol_n_i),
    .acol_s_o(acol_s_o),
    .acol_s_i(acol_s_i),
    .acol_n_o(acol_n_o),
    .xn_i(xn_i),
    .xn_o(xn_o),
    .xs_i(xs_o),
    .xs_o(xs_o),
    .xw_i(xw_i),
    .xw_o(xw_o),
    .xe_i(xe_o),
    .xe_o(xe_o),
    .sh_w_i(sh_w_i),
    .sh_e_o(sh_e_o),
    .sh_e_i(sh_e_o),
    .sh_w_o(sh_w_o),
    .en_e_i(en_e_i),
    .en_w_o(en_w_o),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [ENTRY_W-1:0] in_mem [IN_DEPTH];
  logic [ENTRY_W-1:0] unload_mem [EXP_DEPTH];
  logic [ENTRY_W-1:0] pairs_mem [EXP_DEPTH];
  logic [ENTRY_W-1:0] energy_mem [EXP_DEPTH];

  // run state
  string test_name = "workload";
  string case_dir = "";
  real period_ns = 0.8889;
  longint cycle = 0;
  longint watchdog_limit = 64'd1000000;
  int failures = 0;
  int in_ptr = 0;
  int unload_ptr = 0;
  int pairs_ptr = 0;
  int energy_ptr = 0;
  bit op_started = 1'b0;
  int op_cycle = 0;
  int op_length = 0;
  bit reset_done = 1'b0;
  int released = 0;
  logic [31:0] random_state = 32'h2545F491;

  // step in progress
  logic [ENTRY_W-1:0] step_entry = '0;
  logic [63:0] row_pairs = '0;
  logic [63:0] col_pairs = '0;
  logic [63:0] expect_pairs = '0;
  bit next_feed = 1'b0;
  int feed_at = 0;
  bit step_diag_check = 1'b0;

  bit forward_check = 1'b0;

  // a shift takes sh_w_i, and shows its leaving word on sh_w_o, TILE_CTL_STAGE cycles after its ctl_shift
  bit shift_due [TILE_CTL_STAGE+1];
  bit shift_unload [TILE_CTL_STAGE+1];
  logic [SHW-1:0] shift_word [TILE_CTL_STAGE+1];

  // exchange outputs at the start of a two-sided step
  logic [XW-1:0] hold_n = '0;
  logic [XW-1:0] hold_s = '0;
  logic [XW-1:0] hold_w = '0;
  logic [XW-1:0] hold_e = '0;

  // forwarding measurement
  int forward_delay = -1;
  logic [ARW-1:0] forward_word = '0;

  function automatic logic [3:0] entry_op(input logic [ENTRY_W-1:0] e);
    return e[79:76];
  endfunction

  function automatic logic [11:0] entry_arg(input logic [ENTRY_W-1:0] e);
    return e[75:64];
  endfunction

  function automatic logic [63:0] entry_data(input logic [ENTRY_W-1:0] e);
    return e[63:0];
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] v;
    v = state;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d entry %0d: %s", cycle, in_ptr, what);
    end
    if (failures == MAX_REPORTS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (forward_delay >= 0) begin
      $display("FIGURE broadcast_cycles %0d", 1 + 3 * forward_delay);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // angle field of a pair list: {valid, kind, dirs} for local index k
  function automatic logic [ARW-1:0] angle_bus(input logic [63:0] pairs, input logic kind);
    logic [ARW-1:0] bus;
    for (int k = 0; k < 2; k++) begin
      bus[ANG_W*k +: ANG_W] = {1'b1, kind, kind ? pairs[32*k+16 +: 16] : pairs[32*k +: 16]};
    end
    return bus;
  endfunction

  // valid fields only: a field without its valid bit may hold anything
  function automatic logic [ARW-1:0] valid_fields(input logic [ARW-1:0] bus);
    logic [ARW-1:0] v;
    for (int k = 0; k < 2; k++) begin
      v[ANG_W*k +: ANG_W] = bus[ANG_W*k + ANG_W - 1] ? bus[ANG_W*k +: ANG_W] : '0;
    end
    return v;
  endfunction

  function automatic bit any_valid(input logic [ARW-1:0] bus);
    return bus[ANG_W-1] | bus[2*ANG_W-1];
  endfunction

  // diagonal tile: its own pairs on all four outputs, pulses in cycles TILE_DT_OUT and TILE_P_OUT
  task automatic check_diagonal_outputs(input int c);
    logic [ARW-1:0] want;
    want = '0;
    if (c == TILE_DT_OUT) begin
      want = angle_bus(expect_pairs, ANG_DT);
    end else if (c == TILE_P_OUT) begin
      want = angle_bus(expect_pairs, ANG_P);
    end
    check_angle("arow_e_o", valid_fields(arow_e_o), want);
    check_angle("arow_w_o", valid_fields(arow_w_o), want);
    check_angle("acol_s_o", valid_fields(acol_s_o), want);
    check_angle("acol_n_o", valid_fields(acol_n_o), want);
  endtask

  task automatic check_angle(input string name, input logic [ARW-1:0] got, input logic [ARW-1:0] want);
    if (got !== want) begin
      fail($sformatf("%s step cycle %0d: expected %h, got %h", name, op_cycle, want, got));
    end
  endtask

  // off-diagonal tile: every angle input of the last cycle is on the opposite output now
  task automatic check_forwarding();
    check_angle("arow_e_o forward", valid_fields(arow_e_o), valid_fields(arow_w_i));
    check_angle("arow_w_o forward", valid_fields(arow_w_o), valid_fields(arow_e_i));
    check_angle("acol_s_o forward", valid_fields(acol_s_o), valid_fields(acol_n_i));
    check_angle("acol_n_o forward", valid_fields(acol_n_o), valid_fields(acol_s_i));
  endtask

  // diagonal tile: its own pairs during two-sided steps, else it forwards like the others
  task automatic check_diagonal_tile();
    logic [ENTRY_W-1:0] e;
    e = in_mem[in_ptr];
    if (entry_op(e) == OP_STEP && op_started && !entry_arg(e)[STEP_REPLAY]) begin
      check_diagonal_outputs(op_cycle);
    end else begin
      check_forwarding();
    end
  endtask

  // working word (r, c) of the job's result: its unload comes next, in chain order
  function automatic logic [SHW-1:0] result_word(input int r, input int c);
    return entry_data(unload_mem[unload_ptr + 4 * c + r])[SHW-1:0];
  endfunction

  // exchange outputs are working registers: xn_o row 1, xs_o row 2, xw_o column 1, xe_o column 2
  task automatic check_exchange_outputs();
    logic [XW-1:0] want_n;
    logic [XW-1:0] want_s;
    logic [XW-1:0] want_w;
    logic [XW-1:0] want_e;
    for (int k = 0; k < 4; k++) begin
      want_n[CW*k +: CW] = result_word(1, k);
      want_s[CW*k +: CW] = result_word(2, k);
      want_w[CW*k +: CW] = result_word(k, 1);
      want_e[CW*k +: CW] = result_word(k, 2);
    end
    if (xn_o !== want_n) fail($sformatf("xn_o: expected %h, got %h", want_n, xn_o));
    if (xs_o !== want_s) fail($sformatf("xs_o: expected %h, got %h", want_s, xs_o));
    if (xw_o !== want_w) fail($sformatf("xw_o: expected %h, got %h", want_w, xw_o));
    if (xe_o !== want_e) fail($sformatf("xe_o: expected %h, got %h", want_e, xe_o));
  endtask

  // two-sided step: the exchange outputs keep the step's input until the first engine result
  task automatic check_exchange_hold();
    logic [ENTRY_W-1:0] e;
    e = in_mem[in_ptr];
    if (entry_op(e) != OP_STEP || !op_started || entry_arg(e)[STEP_REPLAY]) begin
      return;
    end
    if (op_cycle == TILE_CTL_STAGE) begin
      hold_n = xn_o;
      hold_s = xs_o;
      hold_w = xw_o;
      hold_e = xe_o;
    end else if (op_cycle > TILE_CTL_STAGE && op_cycle < STEP_FIRST_RESULT) begin
      if (xn_o !== hold_n || xs_o !== hold_s || xw_o !== hold_w || xe_o !== hold_e) begin
        fail($sformatf("exchange outputs changed in step cycle %0d, before the first result in cycle %0d",
          op_cycle, STEP_FIRST_RESULT));
      end
    end
  endtask

  // angle inputs of a step, in cycle c after ctl_step
  task automatic drive_step_angles(input int c);
    int row_delay;
    int col_delay;
    logic [ARW-1:0] row_bus;
    logic [ARW-1:0] col_bus;
    row_delay = int'(entry_arg(step_entry)[STEP_ROW_DELAY +: 3]);
    col_delay = int'(entry_arg(step_entry)[STEP_COL_DELAY +: 3]);
    row_bus = '0;
    col_bus = '0;
    if (entry_arg(step_entry)[STEP_REPLAY]) begin
      // a replay step's pairs arrive before its ctl_step, so each step feeds the next one's
      if (next_feed && c == feed_at) begin
        row_bus = angle_bus(col_pairs, ANG_DT);
      end else if (next_feed && c == feed_at + 1) begin
        row_bus = angle_bus(col_pairs, ANG_P);
      end
    end else begin
      if (c == TILE_DT_OUT + row_delay) begin
        row_bus = angle_bus(row_pairs, ANG_DT);
      end else if (c == TILE_P_OUT + row_delay) begin
        row_bus = angle_bus(row_pairs, ANG_P);
      end
      if (c == TILE_DT_OUT + col_delay) begin
        col_bus = angle_bus(col_pairs, ANG_DT);
      end else if (c == TILE_P_OUT + col_delay) begin
        col_bus = angle_bus(col_pairs, ANG_P);
      end
    end
    if (entry_arg(step_entry)[STEP_ROW_EAST] && !entry_arg(step_entry)[STEP_REPLAY]) begin
      arow_e_i = row_bus;
    end else begin
      arow_w_i = row_bus;
    end
    if (entry_arg(step_entry)[STEP_COL_SOUTH]) begin
      acol_s_i = col_bus;
    end else begin
      acol_n_i = col_bus;
    end
  endtask

  task automatic next_op();
    in_ptr++;
    op_started = 1'b0;
    op_cycle = 0;
  endtask

  // one clock cycle, at the falling edge
  task automatic cycle_step();
    logic [ENTRY_W-1:0] e;
    bit again;
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles at case entry %0d", cycle, in_ptr));
      finish_run();
    end

    // checks of the cycle just observed, from the first cycle out of the tile's own reset register
    if (reset_done && rst_n && released > 1) begin
      if (forward_check) begin
        check_forwarding();
      end else begin
        check_diagonal_tile();
      end
      check_exchange_hold();
      if (en_w_o[ENW] !== 1'b0 && entry_op(in_mem[in_ptr]) != OP_ENERGY) begin
        fail("en_w_o valid outside an energy request");
      end
    end

    if (rst_n) begin
      released++;
    end else begin
      released = 0;
    end

    // inputs for the coming edge
    ctl_step = 1'b0;
    ctl_swap = 1'b0;
    ctl_energy = 1'b0;
    ctl_shift = 1'b0;
    arow_w_i = '0;
    arow_e_i = '0;
    acol_n_i = '0;
    acol_s_i = '0;
    random_state = next_random(random_state);
    xn_i = {5{random_state}};
    random_state = next_random(random_state);
    xw_i = {5{random_state}};

    for (int i = TILE_CTL_STAGE; i > 0; i--) begin
      shift_due[i] = shift_due[i-1];
      shift_unload[i] = shift_unload[i-1];
      shift_word[i] = shift_word[i-1];
    end
    shift_due[0] = 1'b0;
    if (shift_due[TILE_CTL_STAGE]) begin
      if (shift_unload[TILE_CTL_STAGE]) begin
        if (entry_op(unload_mem[unload_ptr]) == TAG_END) begin
          fail("case file: unload list ended");
        end else if (sh_w_o !== entry_data(unload_mem[unload_ptr])[SHW-1:0]) begin
          fail($sformatf("sh_w_o word %0d: expected %h, got %h", unload_ptr,
            entry_data(unload_mem[unload_ptr])[SHW-1:0], sh_w_o));
        end
        unload_ptr++;
      end
      sh_w_i = shift_word[TILE_CTL_STAGE];
    end

    again = 1'b1;
    while (again) begin
      again = 1'b0;
      e = in_mem[in_ptr];
      case (entry_op(e))
        OP_RESET: begin
          if (!op_started) begin
            op_started = 1'b1;
            rst_n = 1'b0;
            diag_en = entry_arg(e)[0];
            op_length = RESET_CYCLES + int'(entry_data(e));
            forward_check = 1'b0;
          end
          if (op_cycle >= op_length) begin
            rst_n = 1'b1;
            reset_done = 1'b1;
            forward_check = !diag_en;
            next_op();
            again = 1'b1;
          end
        end
        OP_SHIFT: begin
          ctl_shift = 1'b1;
          shift_due[0] = 1'b1;
          shift_unload[0] = entry_arg(e)[0];
          shift_word[0] = entry_data(e)[SHW-1:0];
          in_ptr++;
        end
        OP_SWAP: begin
          ctl_swap = 1'b1;
          in_ptr++;
        end
        OP_STEP: begin
          if (!op_started) begin
            op_started = 1'b1;
            step_entry = e;
            row_pairs = entry_data(e);
            col_pairs = entry_data(e);
            next_feed = entry_op(in_mem[in_ptr + 1]) == OP_COLS;
            if (next_feed) begin
              col_pairs = entry_data(in_mem[in_ptr + 1]);
            end
            feed_at = int'(entry_arg(e)[STEP_FEED_AT +: 6]);
            step_diag_check = diag_en && !entry_arg(e)[STEP_REPLAY];
            if (step_diag_check) begin
              expect_pairs = entry_data(pairs_mem[pairs_ptr]);
              if (entry_op(pairs_mem[pairs_ptr]) == TAG_END) begin
                fail("case file: pair list ended");
              end
              pairs_ptr++;
            end
            op_length = entry_arg(e)[STEP_REPLAY] ? TILE_REPLAY_CYCLES : TILE_STEP_CYCLES;
            if (entry_arg(e)[STEP_TAIL]) begin
              op_length = op_length + TILE_REPLAY_TAIL;
            end
            ctl_step = 1'b1;
            ctl_replay = entry_arg(e)[STEP_REPLAY];
          end
          if (entry_arg(e)[STEP_DRIVE]) begin
            drive_step_angles(op_cycle);
          end
          if (op_cycle + 1 >= op_length) begin
            next_op();
            if (entry_op(in_mem[in_ptr]) == OP_COLS) begin
              in_ptr++;
            end
          end
        end
        OP_ENERGY: begin
          if (!op_started) begin
            op_started = 1'b1;
            ctl_energy = 1'b1;
          end else if (entry_arg(e)[0]) begin
            // a request cut short by the reset that follows it
            if (op_cycle >= int'(entry_arg(e)[11:4])) begin
              next_op();
              again = 1'b1;
            end
          end else if (op_cycle == TILE_ENERGY_OWN) begin
            check_exchange_outputs();
            if (en_w_o[ENW] !== 1'b1) begin
              fail($sformatf("en_w_o not valid in cycle %0d after ctl_energy", TILE_ENERGY_OWN));
            end else if (en_w_o[ENW-1:0] !== entry_data(energy_mem[energy_ptr])[ENW-1:0]) begin
              fail($sformatf("energy %0d: expected %0d, got %0d", energy_ptr,
                entry_data(energy_mem[energy_ptr])[ENW-1:0], en_w_o[ENW-1:0]));
            end
            energy_ptr++;
          end else if (en_w_o[ENW] !== 1'b0) begin
            fail($sformatf("en_w_o valid in cycle %0d after ctl_energy", op_cycle));
          end
          if (op_cycle >= TILE_ENERGY_OWN + 1 && !entry_arg(e)[0]) begin
            next_op();
          end
        end
        OP_FEED: begin
          if (!op_started) begin
            op_started = 1'b1;
            op_length = 2 + int'(entry_arg(e));
            arow_w_i = angle_bus(entry_data(e), ANG_DT);
          end else if (op_cycle == 1) begin
            arow_w_i = angle_bus(entry_data(e), ANG_P);
          end
          if (op_cycle + 1 >= op_length) begin
            next_op();
          end
        end
        OP_WAIT: begin
          if (!op_started) begin
            op_started = 1'b1;
            op_length = int'(entry_data(e));
          end
          if (op_cycle + 1 >= op_length) begin
            next_op();
          end
        end
        OP_FORWARD: begin
          if (!op_started) begin
            op_started = 1'b1;
            forward_word = angle_bus(entry_data(e), ANG_P);
            arow_w_i = forward_word;
          end else if (valid_fields(arow_e_o) === forward_word) begin
            if (forward_delay < op_cycle) begin
              forward_delay = op_cycle;
            end
            next_op();
          end else if (op_cycle >= FORWARD_WAIT) begin
            fail("forwarded angle word never arrived on arow_e_o");
            next_op();
          end
        end
        OP_MARK: begin
          if (entry_arg(e) == 12'd1) begin
            $display("FIGURE window_start_ns %0d", longint'($realtime));
          end else begin
            $display("FIGURE window_end_ns %0d", longint'($realtime));
          end
          in_ptr++;
          again = 1'b1;
        end
        OP_WATCHDOG: begin
          watchdog_limit = longint'(entry_data(e));
          in_ptr++;
          again = 1'b1;
        end
        OP_END: begin
          if (entry_op(unload_mem[unload_ptr]) != TAG_END || entry_op(pairs_mem[pairs_ptr]) != TAG_END
              || entry_op(energy_mem[energy_ptr]) != TAG_END) begin
            fail("case ended with expectations left");
          end
          finish_run();
        end
        default: begin
          fail($sformatf("unknown case entry %h", e));
          finish_run();
        end
      endcase
    end
    if (op_started) begin
      op_cycle++;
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
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = {OP_END, 76'd0};
    for (int i = 0; i < EXP_DEPTH; i++) begin
      unload_mem[i] = {TAG_END, 76'd0};
      pairs_mem[i] = {TAG_END, 76'd0};
      energy_mem[i] = {TAG_END, 76'd0};
    end
    case_dir = {"tests/cases/tile_", test_name, "/"};
    $readmemh({case_dir, "in.hex"}, in_mem);
    $readmemh({case_dir, "unload.hex"}, unload_mem);
    $readmemh({case_dir, "pairs.hex"}, pairs_mem);
    $readmemh({case_dir, "energy.hex"}, energy_mem);
    $display("irc_tile_tb: test %s period %0.4f ns", test_name, period_ns);
    forever begin
      @(negedge clk);
      cycle_step();
    end
  end

endmodule
