// Rotation record, one SRAM per context
module irc_record (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_ctx,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_ctx,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic gclk;
  logic [1:0] ce;
  logic [1:0] we;
  logic [5:0] addr [2];
  logic [255:0] rdata [2];
  logic rd_sel;

  irc_cg u_cg (
    .clk(clk),
    .en(!rst_n | wr_en | rd_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    assign we[c] = wr_en & (wr_ctx == 1'(c));
    assign ce[c] = we[c] | (rd_en & (rd_ctx == 1'(c)));
    assign addr[c] = we[c] ? wr_addr : rd_addr;

    irc_sram_64x256 u_sram (
      .clk(gclk),
      .ce(ce[c]),
      .we(we[c]),
      .addr(addr[c]),
      .wdata(wr_data),
      .rdata(rdata[c])
    );
  end

  // read data select, one cycle after the address
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_sel <= 1'b0;
    end else if (rd_en) begin
      rd_sel <= rd_ctx;
    end
  end

  assign rd_data = rd_sel ? rdata[1] : rdata[0];

  // a job either writes or reads its context's record
  always_ff @(posedge clk) begin
    if (rst_n && wr_en && rd_en) begin
      assert (wr_ctx != rd_ctx);
    end
  end

endmodule
