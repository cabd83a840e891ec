// Ping-pong input buffer
module irc_inbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic gclk;
  logic [1:0] ce;
  logic [1:0] we;
  logic [7:0] addr [2];
  logic [31:0] rdata [2];
  logic rd_sel;

  irc_cg u_cg (
    .clk(clk),
    .en(!rst_n | wr_en | rd_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // the parser writes one buffer while the loader reads the other
  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign we[b] = wr_en & (wr_buf == 1'(b));
    assign ce[b] = we[b] | (rd_en & (rd_buf == 1'(b)));
    assign addr[b] = we[b] ? wr_addr : rd_addr;

    irc_sram_256x32 u_sram (
      .clk(gclk),
      .ce(ce[b]),
      .we(we[b]),
      .addr(addr[b]),
      .wdata(wr_data),
      .rdata(rdata[b])
    );
  end

  // read data select, one cycle after the address
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_sel <= 1'b0;
    end else if (rd_en) begin
      rd_sel <= rd_buf;
    end
  end

  assign rd_data = rd_sel ? rdata[1] : rdata[0];

  // the buffer being read is never the one being written
  always_ff @(posedge clk) begin
    if (rst_n && wr_en && rd_en) begin
      assert (wr_buf != rd_buf);
    end
  end

endmodule
