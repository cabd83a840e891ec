// Original and mutated top under the top's name
module irc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        sts_evd_done,
  output logic        sts_evd_ctx,
  output logic [3:0]  sts_rank,
  output logic        sts_err,
  output logic [3:0]  sts_err_code,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int OUT_W = 1 + 64 + 1 + 1 + 1 + 1 + 4 + 1 + 4 + 16;

  logic        mutant_tready;
  logic [63:0] mutant_tdata;
  logic        mutant_tvalid;
  logic        mutant_tlast;
  logic        mutant_evd_done;
  logic        mutant_evd_ctx;
  logic [3:0]  mutant_rank;
  logic        mutant_err;
  logic [3:0]  mutant_err_code;
  logic [15:0] mutant_scan_out;

  logic [OUT_W-1:0] original_out;
  logic [OUT_W-1:0] mutant_out;

  longint cycles = 0;
  longint differ = 0;
  longint first = -1;

  // the bench sees the original top's outputs
  irc_top_original u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .sts_evd_done  (sts_evd_done),
    .sts_evd_ctx   (sts_evd_ctx),
    .sts_rank      (sts_rank),
    .sts_err       (sts_err),
    .sts_err_code  (sts_err_code),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  irc_top_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (mutant_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (mutant_tdata),
    .m_axis_tvalid (mutant_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (mutant_tlast),
    .sts_evd_done  (mutant_evd_done),
    .sts_evd_ctx   (mutant_evd_ctx),
    .sts_rank      (mutant_rank),
    .sts_err       (mutant_err),
    .sts_err_code  (mutant_err_code),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  assign original_out = {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, sts_evd_done,
    sts_evd_ctx, sts_rank, sts_err, sts_err_code, scan_out};
  assign mutant_out = {mutant_tready, mutant_tdata, mutant_tvalid, mutant_tlast, mutant_evd_done,
    mutant_evd_ctx, mutant_rank, mutant_err, mutant_err_code, mutant_scan_out};

  function automatic string differing_ports();
    string names;
    names = "";
    if (s_axis_tready !== mutant_tready) names = {names, " s_axis_tready"};
    if (m_axis_tdata !== mutant_tdata) names = {names, " m_axis_tdata"};
    if (m_axis_tvalid !== mutant_tvalid) names = {names, " m_axis_tvalid"};
    if (m_axis_tlast !== mutant_tlast) names = {names, " m_axis_tlast"};
    if (sts_evd_done !== mutant_evd_done) names = {names, " sts_evd_done"};
    if (sts_evd_ctx !== mutant_evd_ctx) names = {names, " sts_evd_ctx"};
    if (sts_rank !== mutant_rank) names = {names, " sts_rank"};
    if (sts_err !== mutant_err) names = {names, " sts_err"};
    if (sts_err_code !== mutant_err_code) names = {names, " sts_err_code"};
    if (scan_out !== mutant_scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  // every output in every cycle, at the falling edge where the bench samples them
  always @(negedge clk) begin
    cycles++;
    if (original_out !== mutant_out) begin
      differ++;
      if (first < 0) begin
        first = cycles;
        $display("MUTANT DIFFER cycle %0d:%s", cycles, differing_ports());
      end
    end
  end

  final begin
    $display("MUTANT COMPARE cycles %0d differ %0d first %0d", cycles, differ, first);
  end

endmodule
