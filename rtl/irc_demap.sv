// Max-log demapper
module irc_demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        blk_push,
  input  logic        blk_ctx,
  input  logic [1:0]  blk_mod,
  input  logic [7:0]  blk_scale,
  input  logic        blk_zero,
  output logic        blk_full,
  output logic        blk_drained,
  input  logic [23:0] weight0,
  input  logic [23:0] weight1,
  input  logic [15:0] x_full,
  output logic [3:0]  x_read_index,
  input  logic [31:0] x_read_data,
  output logic        x_take,
  output logic        llr_valid,
  output logic [7:0]  llr_data,
  output logic        llr_last,
  input  logic [3:0]  llr_space
);

  localparam int L_W = 17;

  typedef enum logic [2:0] {
    P_IDLE,
    P_WEIGHT_LO,
    P_WEIGHT_HI,
    P_VECTOR,
    P_LLR
  } state_t;

  // block descriptor: {ctx, mod, scale, zero}
  typedef struct packed {
    logic ctx;
    logic [1:0] mod;
    logic [7:0] scale;
    logic zero;
  } block_t;

  // multiplier tag
  typedef struct packed {
    logic valid;
    logic weight;
    logic high;
    logic zero;
    logic last;
  } tag_t;

  logic gclk;

  // descriptor queue, two blocks
  block_t queue [2];
  block_t head;
  logic [1:0] queue_count;
  logic pop;

  // sequencing
  state_t state;
  logic [3:0] vector;
  logic [2:0] llr_index;
  logic high;
  logic [3:0] inflight;
  logic issue;
  logic issue_low;
  logic last_llr;
  logic [23:0] weight;
  logic weight_ready;
  logic [31:0] weight_scale;

  // levels
  logic signed [L_W-1:0] level_re;
  logic signed [L_W-1:0] level_im;
  logic signed [L_W-1:0] level;
  logic signed [L_W-1:0] threshold;
  logic signed [L_W-1:0] next_re;
  logic signed [L_W-1:0] next_im;

  // multiplier pipeline
  logic signed [L_W-1:0] operand_a;
  logic [15:0] operand_b;
  logic signed [L_W-1:0] op_a;
  logic [15:0] op_b;
  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic signed [32:0] low_extended;
  logic signed [32:0] product;
  logic signed [17:0] partial;
  logic [17:0] sum_lo;
  logic [16:4] sum_lo_q;
  logic carry_q;
  logic [15:0] top_q;
  logic partial_sign_q;
  logic [16:0] sum_hi;
  logic in_range;

  irc_cg u_cg (
    .clk     (clk),
    .en      (~rst_n | blk_push | queue_count != 2'd0 | state != P_IDLE | inflight != 4'd0),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign head = queue[0];
  assign blk_full = queue_count == 2'd2;
  assign blk_drained = queue_count == 2'd0 && state == P_IDLE && inflight == 4'd0;
  assign weight = head.ctx ? weight1 : weight0;
  assign x_read_index = vector;
  assign x_take = state == P_VECTOR && x_full[vector];

  // LLR j: part j[0], level j[2:1]
  assign last_llr = llr_index == {head.mod, 1'b1};
  assign issue_low = state == P_LLR && !high && inflight < llr_space && (weight_ready || head.zero);
  assign issue = issue_low || (state == P_LLR && high) || state == P_WEIGHT_LO || state == P_WEIGHT_HI;
  assign pop = state == P_LLR && high && last_llr && vector == 4'd15;

  // L(k+1) = A_k - |L_k|, A_k = 2**(8 + mod - k) for level index k
  assign level = llr_index[0] ? level_im : level_re;
  assign threshold = L_W'(1) << (4'd8 + 4'(head.mod) - 4'(llr_index[2:1]));
  assign next_re = level_re[L_W-1] ? threshold + level_re : threshold - level_re;
  assign next_im = level_im[L_W-1] ? threshold + level_im : threshold - level_im;

  always_comb begin
    case (state)
      P_WEIGHT_LO: begin
        operand_a = L_W'(head.scale);
        operand_b = weight[15:0];
      end
      P_WEIGHT_HI: begin
        operand_a = L_W'(head.scale);
        operand_b = {8'd0, weight[23:16]};
      end
      default: begin
        operand_a = level;
        operand_b = high ? weight_scale[31:16] : weight_scale[15:0];
      end
    endcase
  end

  always_comb begin
    tag0.valid = issue;
    tag0.weight = state == P_WEIGHT_LO || state == P_WEIGHT_HI;
    tag0.high = state == P_WEIGHT_HI || high;
    tag0.zero = head.zero;
    tag0.last = last_llr && vector == 4'd15;
  end

  // descriptor queue
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(blk_push) - 2'(pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (blk_push) begin
      queue[1'(queue_count - 2'(pop))] <= {blk_ctx, blk_mod, blk_scale, blk_zero};
    end
  end

  // sequencing
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= P_IDLE;
      vector <= '0;
      llr_index <= '0;
      high <= 1'b0;
      inflight <= '0;
      weight_ready <= 1'b0;
    end else begin
      inflight <= inflight + 4'(issue_low) - 4'(llr_valid);
      if (tag2.valid && tag2.weight && tag2.high) begin
        weight_ready <= 1'b1;
      end
      case (state)
        P_IDLE: begin
          vector <= '0;
          weight_ready <= 1'b0;
          if (queue_count != 2'd0 && head.zero) begin
            state <= P_VECTOR;
          end else if (queue_count != 2'd0) begin
            state <= P_WEIGHT_LO;
          end
        end
        P_WEIGHT_LO: begin
          state <= P_WEIGHT_HI;
        end
        P_WEIGHT_HI: begin
          state <= P_VECTOR;
        end
        P_VECTOR: begin
          llr_index <= '0;
          high <= 1'b0;
          if (x_take) begin
            state <= P_LLR;
          end
        end
        default: begin
          if (issue) begin
            high <= !high;
          end
          if (high) begin
            llr_index <= llr_index + 3'd1;
            if (last_llr) begin
              vector <= vector + 4'd1;
              if (vector == 4'd15) begin
                state <= P_IDLE;
              end else begin
                state <= P_VECTOR;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (x_take) begin
      level_re <= L_W'($signed(x_read_data[15:0]));
      level_im <= L_W'($signed(x_read_data[31:16]));
    end else if (state == P_LLR && high && llr_index[0]) begin
      level_re <= next_re;
      level_im <= next_im;
    end
  end

  // multiplier: 17-bit signed by 16-bit unsigned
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

  // multiplier over two stages: partial products of op_a with each byte of op_b are registered,
  // and added where the product is used
  assign low_extended = product_low;
  assign product = {product_high[24:0], 8'd0} + low_extended;

  // llr = sat((P_hi + (P_lo >> 16) + 8) >> 4, 8) with P = P_hi * 2**16 + P_lo
  assign sum_lo = {1'b0, product[16:0]} + {1'b0, partial[16:0]};
  assign sum_hi = L_W'($signed(top_q)) + (partial_sign_q ? '1 : '0) + L_W'(carry_q);
  assign in_range = (&{sum_hi, sum_lo_q[16:11]}) || !(|{sum_hi, sum_lo_q[16:11]});

  always_ff @(posedge gclk) begin
    op_a <= operand_a;
    op_b <= operand_b;
    product_low <= op_a * $signed({1'b0, op_b[7:0]});
    product_high <= op_a * $signed({1'b0, op_b[15:8]});
    if (tag2.valid && !tag2.high) begin
      partial <= 18'($signed(product[32:16])) + (tag2.weight ? 18'sd0 : 18'sd8);
    end
    if (tag2.valid && !tag2.high && tag2.weight) begin
      weight_scale[15:0] <= product[15:0];
    end
    if (tag2.valid && tag2.high && tag2.weight) begin
      weight_scale[31:16] <= sum_lo[15:0];
    end
    sum_lo_q <= sum_lo[16:4];
    carry_q <= sum_lo[17];
    top_q <= product[32:17];
    partial_sign_q <= partial[17];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= tag3.valid && tag3.high && !tag3.weight;
      llr_last <= tag3.last;
    end
  end

  always_ff @(posedge gclk) begin
    if (tag3.zero) begin
      llr_data <= '0;
    end else if (in_range) begin
      llr_data <= sum_lo_q[11:4];
    end else begin
      llr_data <= sum_hi[L_W-1] ? 8'h80 : 8'h7F;
    end
  end

endmodule
