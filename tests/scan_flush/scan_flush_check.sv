// Scan chain flush check
module scan_flush_check #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // pattern phases, in shift cycles: zeros, one walking one per chain, zeros, 0011 repeated, zeros
  int max_length = 0;
  int one_start = 0;
  int pattern_start = 0;
  int pattern_end = 0;
  int total = 0;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];

  function automatic bit stimulus_bit(input int k, input int t);
    if (t == one_start + 3 * k) begin
      return 1'b1;
    end
    if (t >= pattern_start && t < pattern_end) begin
      return 1'((t - pattern_start + k) >> 1);
    end
    return 1'b0;
  endfunction

  // length from the walking one, polarity from the zeros ahead of it
  task automatic judge(input int k);
    int start;
    int length;
    bit polarity;
    int mismatches;
    start = one_start + 3 * k;
    polarity = observed[start][k];
    length = -1;
    for (int t = start + 1; t < pattern_start; t++) begin
      if (observed[t][k] != polarity) begin
        length = t - start;
        break;
      end
    end
    mismatches = 0;
    if (length > 0) begin
      for (int t = length; t < total; t++) begin
        if (observed[t][k] != (stimulus[t - length][k] ^ polarity)) begin
          mismatches++;
        end
      end
    end
    $display("CHAIN %0d length %0d polarity %0d mismatches %0d", k, length, polarity, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("scan_flush_check: +max_length=N missing");
      $finish;
    end
    one_start = max_length + 8;
    pattern_start = one_start + 3 * CHAINS + max_length + 8;
    pattern_end = pattern_start + max_length + 16;
    total = pattern_end + max_length + 4;
    stimulus = new[total];
    observed = new[total];
    for (int t = 0; t < total; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        stimulus[t][k] = stimulus_bit(k, t);
      end
    end
    scan_in = '0;
    // sample each output before an edge, then drive the input for that edge
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = stimulus[t];
    end
    for (int k = 0; k < CHAINS; k++) begin
      judge(k);
    end
    $display("SHIFT CYCLES %0d", total);
    $finish;
  end

endmodule
