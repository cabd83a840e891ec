// Word-serial CORDIC engine
module irc_cordic
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             go,
  input  logic             vec,
  input  logic [ENG_W-1:0] x_i,
  input  logic [ENG_W-1:0] y_i,
  input  logic [DIR_W-1:0] dir_i,
  input  logic [ENG_W-1:0] add_i,
  output logic             last_o,
  output logic [DIR_W-1:0] dir_o,
  output logic             res_x_o,
  output logic             res_y_o,
  output logic [DW-1:0]    word_o,
  output logic [ENG_W-1:0] gain_o
);

  localparam int PW = ENG_W + DIR_W + 1;
  localparam logic signed [PW-1:0] ROUND_OUT = PW'(1) <<< 17;
  localparam logic signed [PW-1:0] ROUND_GAIN = PW'(1) <<< 15;
  localparam logic signed [PW-1:0] WORD_MAX = (PW'(1) <<< (DW - 1)) - 1;
  localparam logic signed [PW-1:0] WORD_MIN = -(PW'(1) <<< (DW - 1));
  localparam logic signed [PW-1:0] KINV_W = PW'(KINV);

  logic             gclk;
  logic [DIR_W-1:0] step;
  logic             vec_q;
  logic             zero_q;
  logic [ENG_W-1:0] x_q;
  logic [ENG_W-1:0] y_q;
  logic [DIR_W-1:0] dir_q;
  logic [ENG_W-1:0] mul_q;
  logic             mul_gain;
  logic             mul_x;
  logic             mul_y;
  logic [ENG_W:0]   res_q;
  logic             res_x;
  logic             res_y;

  logic             last;
  logic [ENG_W:0]   x_s;
  logic [ENG_W:0]   y_s;
  logic [ENG_W:0]   x_t;
  logic [ENG_W:0]   y_t;
  logic             cw;
  logic [ENG_W-1:0] x_add;
  logic [ENG_W-1:0] y_add;
  logic             x_cin;
  logic             y_cin;
  logic [ENG_W-1:0] x_nx;
  logic [ENG_W-1:0] y_nx;

  logic signed [PW-1:0] product;
  logic signed [PW-1:0] offset;
  logic signed [PW-1:0] total;
  logic signed [PW-1:0] scaled;

  // clock gate
  irc_cg u_cg (
    .clk     (clk),
    .en      (!rst_n || go || (step != '0) || mul_x || mul_y || res_x || res_y),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // micro-rotation operands
  assign last = step[DIR_W-1];
  assign cw = vec_q ? y_q[ENG_W-1] : dir_q[0];

  // shift with the rounding bit below it, selected by the one-hot iteration
  always_comb begin
    x_s = '0;
    y_s = '0;
    for (int i = 0; i < DIR_W; i++) begin
      x_t = $signed({x_q, 1'b0}) >>> i;
      y_t = $signed({y_q, 1'b0}) >>> i;
      x_s = x_s | ({(ENG_W + 1){step[i]}} & x_t);
      y_s = y_s | ({(ENG_W + 1){step[i]}} & y_t);
    end
  end

  // add with the rounding bit as carry-in; cw = 1 is counterclockwise
  assign x_add = cw ? ~y_s[ENG_W:1] : y_s[ENG_W:1];
  assign x_cin = cw ? ~y_s[0] : y_s[0];
  assign y_add = cw ? x_s[ENG_W:1] : ~x_s[ENG_W:1];
  assign y_cin = cw ? x_s[0] : ~x_s[0];
  assign x_nx = x_q + x_add + ENG_W'(x_cin);
  assign y_nx = y_q + y_add + ENG_W'(y_cin);

  // loop registers, loaded in the cycle of go
  always_ff @(posedge gclk) begin
    if (go) begin
      x_q <= x_i;
      y_q <= y_i;
      dir_q <= dir_i;
      vec_q <= vec;
      zero_q <= vec && (x_i == '0) && (y_i == '0);
    end else begin
      x_q <= x_nx;
      y_q <= y_nx;
      dir_q <= {cw, dir_q[DIR_W-1:1]};
    end
  end

  // iteration control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[DIR_W-2:0], go};
    end
  end

  // final direction word
  assign last_o = last;
  assign dir_o = zero_q ? P0 : {cw, dir_q[DIR_W-1:1]};

  // gain stage: x after the last micro-rotation, y one cycle later
  always_ff @(posedge gclk) begin
    if (last) begin
      mul_q <= x_nx;
      mul_gain <= vec_q;
    end else if (mul_x) begin
      mul_q <= y_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mul_x <= 1'b0;
      mul_y <= 1'b0;
      res_x <= 1'b0;
      res_y <= 1'b0;
    end else begin
      mul_x <= last;
      mul_y <= mul_x;
      res_x <= mul_x;
      res_y <= mul_y;
    end
  end

  // gain correction, registered: the result keeps bits 41:16 of the rounded product
  assign product = $signed(mul_q) * KINV_W;
  assign offset = mul_gain ? (ROUND_GAIN + (PW'($signed(add_i)) <<< 16)) : ROUND_OUT;
  assign total = product + offset;

  always_ff @(posedge gclk) begin
    if (mul_x || mul_y) begin
      res_q <= total[PW-1:16];
    end
  end

  assign scaled = PW'($signed(res_q[ENG_W:2]));
  assign gain_o = res_q[ENG_W-1:0];
  assign word_o = (scaled > WORD_MAX) ? WORD_MAX[DW-1:0] :
                  (scaled < WORD_MIN) ? WORD_MIN[DW-1:0] : scaled[DW-1:0];
  assign res_x_o = res_x;
  assign res_y_o = res_y;

endmodule
