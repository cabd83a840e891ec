// Context store and combiner
module irc_mmse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         col_valid,
  output logic         col_ready,
  input  logic [1:0]   col_kind,
  input  logic         col_ctx,
  input  logic [3:0]   col_index,
  input  logic         col_last,
  input  logic [639:0] col_data,
  input  logic [1:0]   col_mod,
  input  logic [7:0]   col_scale,
  input  logic         col_ok,
  input  logic [39:0]  noise0,
  input  logic [39:0]  noise1,
  output logic         blk_push,
  output logic         blk_ctx,
  output logic [1:0]   blk_mod,
  output logic [7:0]   blk_scale,
  output logic         blk_zero,
  input  logic         blk_full,
  input  logic         blk_drained,
  output logic [23:0]  weight0,
  output logic [23:0]  weight1,
  output logic         x_write,
  output logic [3:0]   x_index,
  output logic [31:0]  x_data,
  input  logic [15:0]  x_full,
  output logic         err_valid,
  output logic [3:0]   err_code
);

  import irc_pkg::*;

  localparam int ACC_W = 45;
  localparam int LO_W = 23;
  localparam int HI_W = ACC_W - LO_W;
  localparam int E_W = 44;
  localparam int REM_W = 46;
  localparam int LOW_W = 24;

  typedef enum logic [2:0] {
    M_IDLE,
    M_RE,
    M_IM,
    M_EST,
    M_EST_WAIT
  } mac_state_t;

  typedef enum logic [2:0] {
    D_IDLE,
    D_LO,
    D_HI,
    D_WAIT_IM,
    D_WRITE
  } div_state_t;

  // product tag: {valid, to_re, to_im, subtract, first, last, estimate}
  typedef struct packed {
    logic valid;
    logic to_re;
    logic to_im;
    logic subtract;
    logic first;
    logic last;
    logic estimate;
  } tag_t;

  logic gclk;
  logic [1:0] store_clk;

  // context store
  logic [639:0] g_store0;
  logic [639:0] g_store1;
  logic [639:0] g_row;
  logic [E_W-1:0] e_store [2];
  logic [1:0] e_zero;
  logic [23:0] w_store [2];

  // column intake
  mac_state_t mac_state;
  logic [4:0] count;
  logic mac_ctx;
  logic first_q;
  logic col_zero;
  logic first_open;
  logic pipe_empty;
  logic drained;
  logic take_estimate;
  logic take_zero;
  logic start_block;
  logic drop;
  logic push;
  logic issue;
  logic taken;

  // multiplier pipeline
  logic [CW-1:0] g_word;
  logic signed [DW-1:0] operand_a;
  logic signed [DW-1:0] operand_b;
  logic signed [DW-1:0] op_a;
  logic signed [DW-1:0] op_b;
  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic signed [DW+10:0] product_low;
  logic signed [DW+9:0] product_high;
  logic signed [2*DW-1:0] low_extended;
  logic signed [2*DW-1:0] product;
  logic [ACC_W-1:0] addend;
  logic [HI_W-1:0] addend_hi;
  logic [LO_W-1:0] init_re_lo;
  logic [LO_W-1:0] init_im_lo;
  logic [HI_W-1:0] init_re_hi;
  logic [HI_W-1:0] init_im_hi;
  logic [E_W-10:0] e_high;
  logic [ACC_W-1:0] e_shifted;
  logic [LO_W:0] sum_re_lo;
  logic [LO_W:0] sum_im_lo;
  logic carry_re;
  logic carry_im;
  logic [ACC_W-1:0] acc_re;
  logic [ACC_W-1:0] acc_im;

  // accumulator hand-over: an estimate leaves E in acc_re and E + noise/512 in acc_im
  logic re_full;
  logic im_full;
  logic re_zero;
  logic re_estimate;
  logic [3:0] re_index;
  logic re_ctx;
  logic im_ctx;

  // divider
  div_state_t div_state;
  logic div_weight;
  logic div_im;
  logic div_negative;
  logic [4:0] div_step;
  logic [4:0] div_last;
  logic [REM_W-1:0] remainder;
  logic [LOW_W-1:0] low;
  logic [22:0] quotient;
  logic overflow;
  logic [ACC_W-1:0] divisor;
  logic [LO_W:0] diff_lo;
  logic [LO_W-1:0] diff_lo_q;
  logic borrow_q;
  logic [REM_W-LO_W:0] diff_hi;
  logic greater_equal;
  logic [REM_W-2:0] remainder_next;
  logic [23:0] quotient_next;
  logic [14:0] quotient_x;
  logic step_done;
  logic [3:0] div_index;
  logic div_ctx;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] x_result;
  logic load_weight;
  logic load_x;
  logic [ACC_W-1:0] load_acc;
  logic load_ctx;
  logic [ACC_W-1:0] load_abs;
  logic [8:0] load_e9;
  logic estimate_done;

  // clock gates
  irc_cg u_cg (
    .clk     (clk),
    .en      (~rst_n | col_valid | mac_state != M_IDLE | !pipe_empty | re_full | im_full | div_state != D_IDLE | err_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  irc_cg u_cg_store0 (
    .clk     (clk),
    .en      (~rst_n | (take_estimate && !col_ctx)),
    .test_en (scan_en),
    .gclk    (store_clk[0])
  );

  irc_cg u_cg_store1 (
    .clk     (clk),
    .en      (~rst_n | (take_estimate && col_ctx)),
    .test_en (scan_en),
    .gclk    (store_clk[1])
  );

  // channel estimates, loaded whole from the column
  always_ff @(posedge store_clk[0]) begin
    g_store0 <= col_data;
  end

  always_ff @(posedge store_clk[1]) begin
    g_store1 <= col_data;
  end

  assign weight0 = w_store[0];
  assign weight1 = w_store[1];

  // intake decisions
  assign col_zero = !col_ok || e_zero[col_ctx];
  assign first_open = !first_q || !blk_full;
  assign pipe_empty = !tag1.valid && !tag2.valid && !tag3.valid;
  assign drained = pipe_empty && !re_full && !im_full && div_state == D_IDLE && !blk_push && blk_drained;
  assign take_estimate = mac_state == M_IDLE && col_valid && col_kind == JOB_EST && drained;
  assign take_zero = mac_state == M_IDLE && col_valid && col_kind == JOB_BLOCK && col_zero && first_open && !re_full;
  assign start_block = mac_state == M_IDLE && col_valid && col_kind == JOB_BLOCK && !col_zero && first_open && !re_full;
  assign drop = mac_state == M_IDLE && col_valid && (col_kind == JOB_EMPTY || col_kind == JOB_COV);
  assign issue = mac_state == M_RE || mac_state == M_EST || (mac_state == M_IM && (count != 5'd0 || !im_full));
  assign col_ready = take_estimate || take_zero || drop || (mac_state == M_IM && count == 5'd31 && issue);
  assign taken = col_valid && col_ready;

  assign push = taken && col_kind == JOB_BLOCK && first_q;

  // operands: coordinate count[4:1], part count[0]
  assign g_row = mac_ctx ? g_store1 : g_store0;
  assign g_word = g_row[CW*count[4:1] +: CW];
  assign operand_a = count[0] ? g_word[CW-1:DW] : g_word[DW-1:0];
  always_comb begin
    if (mac_state == M_EST) begin
      operand_b = operand_a;
    end else if (count[0] ^ (mac_state == M_IM)) begin
      operand_b = col_data[CW*count[4:1] + DW +: DW];
    end else begin
      operand_b = col_data[CW*count[4:1] +: DW];
    end
  end

  always_comb begin
    tag0.valid = issue;
    tag0.to_re = mac_state != M_IM;
    tag0.to_im = mac_state != M_RE;
    tag0.subtract = mac_state == M_IM && count[0];
    tag0.first = count == 5'd0;
    tag0.last = count == 5'd31;
    tag0.estimate = mac_state == M_EST;
  end

  // intake control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mac_state <= M_IDLE;
      count <= '0;
      first_q <= 1'b1;
      blk_push <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      blk_push <= push;
      err_valid <= push && col_ok && e_zero[col_ctx];
      if (taken) begin
        first_q <= col_last;
      end
      if (issue) begin
        count <= count + 5'd1;
      end
      case (mac_state)
        M_IDLE: begin
          if (take_estimate) begin
            mac_state <= M_EST;
          end else if (start_block) begin
            mac_state <= M_RE;
          end
        end
        M_RE: begin
          if (count == 5'd31) begin
            mac_state <= M_IM;
          end
        end
        M_IM: begin
          if (count == 5'd31 && issue) begin
            mac_state <= M_IDLE;
          end
        end
        M_EST: begin
          if (count == 5'd31) begin
            mac_state <= M_EST_WAIT;
          end
        end
        default: begin
          if (estimate_done) begin
            mac_state <= M_IDLE;
          end
        end
      endcase
    end
  end

  assign err_code = ERR_ZERO_E;

  // block descriptor, one cycle after the first column is taken
  always_ff @(posedge gclk) begin
    if (push) begin
      blk_ctx <= col_ctx;
      blk_mod <= col_mod;
      blk_scale <= col_scale;
      blk_zero <= col_zero;
    end
    if (take_estimate || start_block) begin
      mac_ctx <= col_ctx;
    end
    if (start_block) begin
      e_high <= e_store[col_ctx][E_W-1:9];
    end
  end

  // multiplier over two stages: partial products of op_a with the unsigned low and the signed
  // high half of op_b are registered, and added where the accumulators take the product
  assign low_extended = product_low;
  assign product = {product_high, 10'd0} + low_extended;

  // split accumulators
  assign e_shifted = ACC_W'(e_high);
  assign init_re_lo = tag2.estimate ? '0 : e_shifted[LO_W-1:0];
  assign init_im_lo = tag2.estimate ? divisor[LO_W+9:10] : e_shifted[LO_W-1:0];
  assign init_re_hi = tag3.estimate ? '0 : e_shifted[ACC_W-1:LO_W];
  assign init_im_hi = tag3.estimate ? HI_W'(divisor[ACC_W-1:LO_W+10]) : e_shifted[ACC_W-1:LO_W];
  assign addend = tag2.subtract ? ~ACC_W'(product) : ACC_W'(product);
  assign sum_re_lo = {1'b0, tag2.first ? init_re_lo : acc_re[LO_W-1:0]} + {1'b0, addend[LO_W-1:0]};
  assign sum_im_lo = {1'b0, tag2.first ? init_im_lo : acc_im[LO_W-1:0]} + {1'b0, addend[LO_W-1:0]} + (LO_W+1)'(tag2.subtract);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  always_ff @(posedge gclk) begin
    op_a <= operand_a;
    op_b <= operand_b;
    product_low <= op_a * $signed({1'b0, op_b[9:0]});
    product_high <= op_a * $signed(op_b[DW-1:10]);
    addend_hi <= addend[ACC_W-1:LO_W];
    if (tag2.valid && tag2.to_re) begin
      acc_re[LO_W-1:0] <= sum_re_lo[LO_W-1:0];
      carry_re <= sum_re_lo[LO_W];
    end
    if (tag2.valid && tag2.to_im) begin
      acc_im[LO_W-1:0] <= sum_im_lo[LO_W-1:0];
      carry_im <= sum_im_lo[LO_W];
    end
    if (tag3.valid && tag3.to_re) begin
      acc_re[ACC_W-1:LO_W] <= (tag3.first ? init_re_hi : acc_re[ACC_W-1:LO_W]) + addend_hi + HI_W'(carry_re);
    end
    if (tag3.valid && tag3.to_im) begin
      acc_im[ACC_W-1:LO_W] <= (tag3.first ? init_im_hi : acc_im[ACC_W-1:LO_W]) + addend_hi + HI_W'(carry_im);
    end
  end

  // accumulator hand-over flags
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      re_full <= 1'b0;
      im_full <= 1'b0;
    end else begin
      if (take_zero || (tag3.valid && tag3.to_re && tag3.last)) begin
        re_full <= 1'b1;
      end else if (div_state == D_IDLE) begin
        re_full <= 1'b0;
      end
      if (tag3.valid && tag3.to_im && tag3.last) begin
        im_full <= 1'b1;
      end else if ((div_state == D_WAIT_IM) || load_weight) begin
        im_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_zero || take_estimate || start_block) begin
      re_zero <= take_zero;
      re_estimate <= take_estimate;
      re_index <= col_index;
      re_ctx <= col_ctx;
    end
    if (mac_state == M_IM && count == 5'd0 && issue) begin
      im_ctx <= mac_ctx;
    end
  end

  // divider operands: N = {acc, E[8:0]} for x, {acc, noise[8:0]} for w
  assign load_weight = div_state == D_IDLE && re_full && re_estimate;
  assign load_x = (div_state == D_IDLE && re_full && !re_estimate && !re_zero) || (div_state == D_WAIT_IM && im_full);
  assign load_acc = div_state == D_WAIT_IM ? acc_im : acc_re;
  assign load_ctx = div_state == D_WAIT_IM ? im_ctx : re_ctx;
  assign load_abs = load_acc[ACC_W-1] ? ~load_acc : load_acc;
  assign load_e9 = load_acc[ACC_W-1] ? ~e_store[load_ctx][8:0] : e_store[load_ctx][8:0];

  // restoring division, each step in two halves
  assign diff_lo = {1'b0, remainder[LO_W-1:0]} - {1'b0, divisor[LO_W-1:0]};
  assign diff_hi = {1'b0, remainder[REM_W-1:LO_W]} - {2'b0, divisor[ACC_W-1:LO_W]} - (REM_W-LO_W+1)'(borrow_q);
  assign greater_equal = !diff_hi[REM_W-LO_W];
  assign remainder_next = greater_equal ? {diff_hi[REM_W-LO_W-2:0], diff_lo_q} : remainder[REM_W-2:0];
  assign quotient_next = {quotient[22:0], greater_equal};
  assign quotient_x = overflow ? 15'h7FFF : quotient_next[14:0];
  // floor(N / D) = ~floor(~N / D) for a negative N
  assign x_result = div_negative ? ~{1'b0, quotient_x} : {1'b0, quotient_x};
  assign step_done = div_state == D_HI && div_step == div_last;

  assign x_write = div_state == D_WRITE && !x_full[div_index];
  assign x_index = div_index;
  assign x_data = {x_im, x_re};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      div_state <= D_IDLE;
      estimate_done <= 1'b0;
      e_zero <= 2'b11;
    end else begin
      estimate_done <= 1'b0;
      case (div_state)
        D_IDLE: begin
          if (load_weight) begin
            div_state <= D_LO;
            e_zero[re_ctx] <= acc_re == '0;
          end else if (re_full && re_zero) begin
            div_state <= D_WRITE;
          end else if (re_full) begin
            div_state <= D_LO;
          end
        end
        D_LO: begin
          div_state <= D_HI;
        end
        D_HI: begin
          if (!step_done) begin
            div_state <= D_LO;
          end else if (div_weight) begin
            div_state <= D_IDLE;
            estimate_done <= 1'b1;
          end else if (!div_im) begin
            div_state <= D_WAIT_IM;
          end else begin
            div_state <= D_WRITE;
          end
        end
        D_WAIT_IM: begin
          if (im_full) begin
            div_state <= D_LO;
          end
        end
        default: begin
          if (x_write) begin
            div_state <= D_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (take_estimate) begin
      divisor <= ACC_W'({col_ctx ? noise1 : noise0, 1'b0});
    end else if (div_state == D_IDLE && re_full && !re_estimate) begin
      divisor <= {e_store[re_ctx], 1'b0};
    end
    if (load_weight) begin
      e_store[re_ctx] <= acc_re[E_W-1:0];
    end
    if (div_state == D_IDLE) begin
      div_index <= re_index;
      div_ctx <= re_ctx;
      div_weight <= re_estimate;
      div_im <= 1'b0;
      x_re <= '0;
      x_im <= '0;
    end
    if (load_weight) begin
      remainder <= REM_W'(acc_im[ACC_W-1:15]);
      low <= {acc_im[14:0], divisor[9:1]};
      div_negative <= 1'b0;
      div_last <= 5'd24;
    end else if (load_x) begin
      remainder <= REM_W'(load_abs[ACC_W-1:6]);
      low <= {load_abs[5:0], load_e9, 9'b0};
      div_negative <= load_acc[ACC_W-1];
      div_last <= 5'd15;
    end
    if (load_weight || load_x) begin
      div_step <= '0;
      quotient <= '0;
      overflow <= 1'b0;
    end
    if (div_state == D_LO) begin
      diff_lo_q <= diff_lo[LO_W-1:0];
      borrow_q <= diff_lo[LO_W];
    end
    if (div_state == D_HI) begin
      div_step <= div_step + 5'd1;
      remainder <= {remainder_next, low[LOW_W-1]};
      low <= low << 1;
      if (div_step == 5'd0) begin
        overflow <= greater_equal;
      end else begin
        quotient <= quotient_next[22:0];
      end
    end
    if (step_done && div_weight) begin
      w_store[div_ctx] <= overflow ? 24'hFFFFFF : quotient_next;
    end
    if (step_done && !div_weight && !div_im) begin
      x_re <= x_result;
    end
    if (step_done && !div_weight && div_im) begin
      x_im <= x_result;
    end
    if (div_state == D_WAIT_IM && im_full) begin
      div_im <= 1'b1;
    end
  end

endmodule
