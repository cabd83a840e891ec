// Status pulses and error queue
module irc_sts (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       evd_done,
  input  logic       evd_ctx,
  input  logic [3:0] evd_rank,
  input  logic       err_a_valid,
  input  logic [3:0] err_a_code,
  input  logic       err_b_valid,
  input  logic [3:0] err_b_code,
  output logic       sts_evd_done,
  output logic       sts_evd_ctx,
  output logic [3:0] sts_rank,
  output logic       sts_err,
  output logic [3:0] sts_err_code
);

  // Parser errors go out at once, so they never wait and keep their order.  A
  // back-end error waits in the queue only while the parser reports an error in
  // every cycle, which takes a run of one-beat packets: no block enters during
  // such a run, so the queue holds at most one entry per block that was between
  // the parser and the combiner when the run began, and a block's 128 payload
  // beats (at least 256 cycles without a parser error) empty it again.
  localparam int DEPTH = 8;

  logic [3:0] queue [DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic pop;

  assign pop = !err_a_valid && count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_evd_done <= 1'b0;
      sts_evd_ctx <= 1'b0;
      sts_rank <= '0;
      sts_err <= 1'b0;
      sts_err_code <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      sts_evd_done <= evd_done;
      if (evd_done) begin
        sts_evd_ctx <= evd_ctx;
        sts_rank <= evd_rank;
      end
      sts_err <= err_a_valid || pop;
      if (err_a_valid) begin
        sts_err_code <= err_a_code;
      end else if (pop) begin
        sts_err_code <= queue[read_ptr];
      end
      if (err_b_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + 4'(err_b_valid) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (err_b_valid) begin
      queue[write_ptr] <= err_b_code;
    end
  end

endmodule
