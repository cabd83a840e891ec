// Four-state reset check of irc_top
module irc_top_xprop_tb;
  import irc_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;
  localparam int OUTPUT_WAIT = 8000;
  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_EDGES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic sts_evd_done;
  logic sts_evd_ctx;
  logic [3:0] sts_rank;
  logic sts_err;
  logic [3:0] sts_err_code;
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int reset_cycles = RESET_CYCLES;
  int edges = 0;
  int failures = 0;
  int errors_seen = 0;
  logic [3:0] error_codes [4];
  int beats_seen = 0;
  bit last_seen = 1'b0;

  // clock, 1.125 GHz
  always #0.4444 clk = ~clk;

  always @(posedge clk) begin
    edges++;
    if (edges > WATCHDOG_EDGES) begin
      $display("XPROP FAIL watchdog after %0d edges, %0d mismatches", edges, failures);
      $finish;
    end
  end

  task automatic fail(input string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("XPROP MISMATCH edge %0d: %s", edges, what);
    end
  endtask

  // control outputs, from the edge that the reset pipeline reaches them
  task automatic check_outputs();
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_evd_done, sts_err}) ||
        $isunknown({sts_evd_ctx, sts_rank, sts_err_code})) begin
      fail($sformatf("unknown control output: tready %b tvalid %b tlast %b evd_done %b err %b ctx %b rank %b code %b",
        s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_evd_done, sts_err, sts_evd_ctx, sts_rank, sts_err_code));
    end
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown(m_axis_tdata)) begin
        fail($sformatf("unknown output beat %h", m_axis_tdata));
      end else if (m_axis_tdata !== 64'd0) begin
        fail($sformatf("output beat %h of a block without an estimate, expected zeros", m_axis_tdata));
      end
      beats_seen++;
      if (m_axis_tlast === 1'b1) begin
        last_seen = 1'b1;
        if (beats_seen != 4) begin
          fail($sformatf("last beat after %0d beats, expected 4", beats_seen));
        end
      end
    end
    if (sts_err === 1'b1) begin
      if (errors_seen < 4) begin
        error_codes[errors_seen] = sts_err_code;
      end
      errors_seen++;
    end
    if (sts_evd_done === 1'b1) begin
      fail("decomposition pulse without a covariance");
    end
  endtask

  task automatic tick();
    @(negedge clk);
    if (edges >= RESET_STAGES) begin
      check_outputs();
    end
  endtask

  // one beat, held until the block takes it
  task automatic send_beat(input logic [63:0] data, input bit last);
    bit ready;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    ready = 1'b0;
    while (!ready) begin
      ready = s_axis_tready === 1'b1;
      tick();
    end
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [3:0] kind, input logic ctx, input logic [3:0] field);
    return {MARKER, kind, 3'd0, ctx, 4'd0, field, 32'd0};
  endfunction

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("irc_top_xprop_tb: reset for %0d cycles", reset_cycles);
    end
    // reset from an unknown state, then idle
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    while (edges < reset_cycles) begin
      tick();
    end
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) tick();
    // a configuration, an estimate without a decomposition (NO_EVD), a beat
    // without the marker (MARKER) and a block without an estimate (NO_EST)
    send_beat(header(KIND_CONFIG, 1'b0, 4'd0), 1'b0);
    send_beat(64'h0000_0000_1002_0002, 1'b1);
    send_beat(header(KIND_EST, 1'b0, 4'd0), 1'b0);
    for (int k = 0; k < LEN_EST; k++) begin
      send_beat({32'(k), 32'(3 * k)}, k == LEN_EST - 1);
    end
    send_beat(64'h1234_0000_0000_0000, 1'b1);
    send_beat(header(KIND_BLOCK, 1'b1, 4'd0), 1'b0);
    for (int k = 0; k < LEN_BLOCK; k++) begin
      send_beat({32'(k * 7), 32'(k)}, k == LEN_BLOCK - 1);
    end
    for (int k = 0; k < OUTPUT_WAIT && !last_seen; k++) begin
      tick();
    end
    repeat (TAIL_CYCLES) tick();
    if (!last_seen) begin
      fail($sformatf("the block's last beat never came (%0d beats)", beats_seen));
    end
    if (errors_seen != 3 || error_codes[0] !== ERR_NO_EVD || error_codes[1] !== ERR_MARKER || error_codes[2] !== ERR_NO_EST) begin
      fail($sformatf("%0d errors, codes %0d %0d %0d; expected NO_EVD, MARKER, NO_EST", errors_seen,
        error_codes[0], error_codes[1], error_codes[2]));
    end
    $display("irc_top_xprop_tb: %0d edges, %0d output beats, %0d errors", edges, beats_seen, errors_seen);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
