// Combiner, demapper and output
module irc_back (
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
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         err_valid,
  output logic [3:0]   err_code
);

  logic blk_push;
  logic blk_ctx;
  logic [1:0] blk_mod;
  logic [7:0] blk_scale;
  logic blk_zero;
  logic blk_full;
  logic blk_drained;
  logic [23:0] weight0;
  logic [23:0] weight1;
  logic x_write;
  logic [3:0] x_index;
  logic [31:0] x_data;
  logic [15:0] x_full;
  logic [3:0] x_read_index;
  logic [31:0] x_read_data;
  logic x_take;
  logic llr_valid;
  logic [7:0] llr_data;
  logic llr_last;
  logic [3:0] llr_space;

  irc_mmse u_mmse (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .col_valid   (col_valid),
    .col_ready   (col_ready),
    .col_kind    (col_kind),
    .col_ctx     (col_ctx),
    .col_index   (col_index),
    .col_last    (col_last),
    .col_data    (col_data),
    .col_mod     (col_mod),
    .col_scale   (col_scale),
    .col_ok      (col_ok),
    .noise0      (noise0),
    .noise1      (noise1),
    .blk_push    (blk_push),
    .blk_ctx     (blk_ctx),
    .blk_mod     (blk_mod),
    .blk_scale   (blk_scale),
    .blk_zero    (blk_zero),
    .blk_full    (blk_full),
    .blk_drained (blk_drained),
    .weight0     (weight0),
    .weight1     (weight1),
    .x_write     (x_write),
    .x_index     (x_index),
    .x_data      (x_data),
    .x_full      (x_full),
    .err_valid   (err_valid),
    .err_code    (err_code)
  );

  irc_demap u_demap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .blk_push     (blk_push),
    .blk_ctx      (blk_ctx),
    .blk_mod      (blk_mod),
    .blk_scale    (blk_scale),
    .blk_zero     (blk_zero),
    .blk_full     (blk_full),
    .blk_drained  (blk_drained),
    .weight0      (weight0),
    .weight1      (weight1),
    .x_full       (x_full),
    .x_read_index (x_read_index),
    .x_read_data  (x_read_data),
    .x_take       (x_take),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_space    (llr_space)
  );

  irc_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .x_write       (x_write),
    .x_index       (x_index),
    .x_data        (x_data),
    .x_full        (x_full),
    .x_read_index  (x_read_index),
    .x_read_data   (x_read_data),
    .x_take        (x_take),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_space     (llr_space),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
