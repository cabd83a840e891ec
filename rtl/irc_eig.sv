// Eigenvalue ranking unit
module irc_eig (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             diag_valid,
  input  logic             diag_ctx,
  input  logic [3:0]       diag_exp,
  input  logic [1:0]       diag_rank_mode,
  input  logic [7:0]       diag_rank_value,
  input  logic [16*20-1:0] diag_values,
  output logic             busy,
  output logic [15:0]      mask0,
  output logic [15:0]      mask1,
  output logic [39:0]      noise0,
  output logic [39:0]      noise1,
  output logic             evd_done,
  output logic             evd_ctx,
  output logic [3:0]       evd_rank
);

  import irc_pkg::*;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ORDER,
    S_PRODUCT,
    S_COUNT,
    S_REST,
    S_LOAD,
    S_DIVIDE,
    S_SHIFT,
    S_WRITE
  } state_t;

  state_t state;
  logic [4:0] step;
  logic last_step;
  logic gclk;

  // request
  logic ctx_q;
  logic [3:0] exp_q;
  logic mode_q;
  logic [7:0] value_q;

  // The values rotate towards index 0, so value[i] holds coordinate (i + step) mod 16.
  logic [DW-1:0] value [16];
  logic signed [DW-1:0] head;

  // ordering
  logic [14:0] above;
  logic [14:0] above_q;
  logic above_valid;
  logic [3:0] above_count;
  logic [3:0] position [16];

  // rank
  logic signed [23:0] total;
  logic signed [24:0] threshold;
  logic signed [24:0] threshold_sum;
  logic head_large;
  logic [4:0] large_count;
  logic [3:0] rank;
  logic [15:0] mask;

  // noise
  logic signed [23:0] rest;
  logic [4:0] remaining;
  logic signed [25:0] twice_rest;
  logic quotient_one;
  logic [24:0] dividend;
  logic [5:0] divisor;
  logic [4:0] remainder;
  logic [5:0] remainder_shift;
  logic quotient_bit;
  logic [39:0] quotient;

  irc_cg u_cg (
    .clk     (clk),
    .en      (diag_valid | busy | evd_done | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign head = $signed(value[0]);

  // position comparators, ties go to the lower coordinate
  always_comb begin
    for (int i = 1; i < 16; i++) begin
      if (step[3:0] > 4'(15 - i)) begin
        above[i-1] = $signed(value[i]) >= head;
      end else begin
        above[i-1] = $signed(value[i]) > head;
      end
    end
  end

  always_comb begin
    above_count = '0;
    for (int i = 0; i < 15; i++) begin
      above_count = above_count + 4'(above_q[i]);
    end
  end

  // mode 1 threshold floor(value * S / 256), value bits LSB first
  assign threshold_sum = threshold + (value_q[step[2:0]] ? 25'(total) : 25'sd0);
  assign head_large = 25'(head) > threshold;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mask[k] = position[k] < rank;
    end
  end

  // noise_m = max(1, (2s + n) // 2n), restoring division by 2n
  assign remaining = 5'd16 - 5'(rank);
  assign twice_rest = 26'(rest) <<< 1;
  assign quotient_one = twice_rest < $signed(26'(remaining));
  assign divisor = {remaining, 1'b0};
  assign remainder_shift = {remainder[4:0], dividend[24]};
  assign quotient_bit = remainder_shift >= divisor;

  always_comb begin
    case (state)
      S_ORDER: last_step = step[4];
      S_PRODUCT: last_step = step[2:0] == 3'd7;
      S_COUNT: last_step = step[4];
      S_REST: last_step = step[3:0] == 4'd15;
      S_DIVIDE: last_step = step == 5'd24;
      S_SHIFT: last_step = step[3:0] == exp_q;
      default: last_step = 1'b1;
    endcase
  end

  // control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      busy <= 1'b0;
      above_valid <= 1'b0;
      evd_done <= 1'b0;
      evd_ctx <= 1'b0;
      evd_rank <= '0;
      mask0 <= '0;
      mask1 <= '0;
      noise0 <= 40'd1;
      noise1 <= 40'd1;
    end else begin
      evd_done <= 1'b0;
      above_valid <= state == S_ORDER && !step[4];
      step <= last_step ? 5'd0 : step + 5'd1;
      case (state)
        S_IDLE: begin
          if (diag_valid) begin
            state <= S_ORDER;
            busy <= 1'b1;
          end
        end
        S_ORDER: begin
          if (last_step && mode_q) begin
            state <= S_PRODUCT;
          end else if (last_step) begin
            state <= S_REST;
          end
        end
        S_PRODUCT: begin
          if (last_step) begin
            state <= S_COUNT;
          end
        end
        S_COUNT: begin
          if (last_step) begin
            state <= S_REST;
          end
        end
        S_REST: begin
          if (last_step) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          if (quotient_one) begin
            state <= S_SHIFT;
          end else begin
            state <= S_DIVIDE;
          end
        end
        S_DIVIDE: begin
          if (last_step) begin
            state <= S_SHIFT;
          end
        end
        S_SHIFT: begin
          if (last_step) begin
            state <= S_WRITE;
          end
        end
        default: begin
          state <= S_IDLE;
          busy <= 1'b0;
          evd_done <= 1'b1;
          evd_ctx <= ctx_q;
          evd_rank <= rank;
          if (ctx_q) begin
            mask1 <= mask;
            noise1 <= quotient;
          end else begin
            mask0 <= mask;
            noise0 <= quotient;
          end
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge gclk) begin
    above_q <= above;
    case (state)
      S_IDLE: begin
        ctx_q <= diag_ctx;
        exp_q <= diag_exp;
        mode_q <= diag_rank_mode == 2'd1;
        value_q <= diag_rank_value;
        rank <= (diag_rank_value > 8'd15) ? 4'd15 : diag_rank_value[3:0];
        for (int i = 0; i < 16; i++) begin
          value[i] <= diag_values[DW*i +: DW];
        end
        total <= '0;
        threshold <= '0;
        large_count <= '0;
        rest <= '0;
      end
      S_ORDER: begin
        if (!step[4]) begin
          for (int i = 0; i < 15; i++) begin
            value[i] <= value[i+1];
          end
          value[15] <= value[0];
          total <= total + 24'(head);
        end
        if (above_valid) begin
          for (int i = 0; i < 15; i++) begin
            position[i] <= position[i+1];
          end
          position[15] <= above_count;
        end
      end
      S_PRODUCT: begin
        threshold <= threshold_sum >>> 1;
      end
      S_COUNT: begin
        if (!step[4]) begin
          for (int i = 0; i < 15; i++) begin
            value[i] <= value[i+1];
          end
          value[15] <= value[0];
          large_count <= large_count + 5'(head_large);
        end else begin
          rank <= (large_count > 5'd15) ? 4'd15 : large_count[3:0];
        end
      end
      S_REST: begin
        for (int i = 0; i < 15; i++) begin
          value[i] <= value[i+1];
          position[i] <= position[i+1];
        end
        value[15] <= value[0];
        position[15] <= position[0];
        if (!(position[0] < rank)) begin
          rest <= rest + 24'(head);
        end
      end
      S_LOAD: begin
        dividend <= 25'(twice_rest + 26'(remaining));
        remainder <= '0;
        quotient <= quotient_one ? 40'd1 : 40'd0;
      end
      S_DIVIDE: begin
        dividend <= dividend << 1;
        remainder <= 5'(quotient_bit ? remainder_shift - divisor : remainder_shift);
        quotient <= {quotient[38:0], quotient_bit};
      end
      S_SHIFT: begin
        if (!last_step) begin
          quotient <= quotient << 1;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
