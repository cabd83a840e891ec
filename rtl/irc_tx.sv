// Output buffer and packing
module irc_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        x_write,
  input  logic [3:0]  x_index,
  input  logic [31:0] x_data,
  output logic [15:0] x_full,
  input  logic [3:0]  x_read_index,
  output logic [31:0] x_read_data,
  input  logic        x_take,
  input  logic        llr_valid,
  input  logic [7:0]  llr_data,
  input  logic        llr_last,
  output logic [3:0]  llr_space,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  logic gclk;
  logic [31:0] slot [16];
  logic [63:0] pack;
  logic pack_last;
  logic [3:0] pack_count;
  logic out_free;

  irc_cg u_cg (
    .clk     (clk),
    .en      (~rst_n | x_write | x_take | llr_valid | m_axis_tvalid | pack_count[3]),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // combiner outputs by vector index
  for (genvar s = 0; s < 16; s++) begin : g_slot
    irc_tx_slot u_slot (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .write    (x_write && x_index == 4'(s)),
      .data_in  (x_data),
      .data_out (slot[s])
    );
  end

  assign x_read_data = slot[x_read_index];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      x_full <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (x_write && x_index == 4'(s)) begin
          x_full[s] <= 1'b1;
        end else if (x_take && x_read_index == 4'(s)) begin
          x_full[s] <= 1'b0;
        end
      end
    end
  end

  // LLR bytes enter at the top, so the first byte ends in bits 7:0
  assign llr_space = 4'd8 - pack_count;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pack_count <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (pack_count[3]) begin
        if (out_free) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= pack_last;
          pack_count <= '0;
        end
      end else if (llr_valid) begin
        if (pack_count == 4'd7 && out_free) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= llr_last;
          pack_count <= '0;
        end else begin
          pack_count <= pack_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (llr_valid) begin
      pack <= {llr_data, pack[63:8]};
      pack_last <= llr_last;
    end
    if (pack_count[3] && out_free) begin
      m_axis_tdata <= pack;
    end else if (llr_valid && pack_count == 4'd7 && out_free) begin
      m_axis_tdata <= {llr_data, pack[63:8]};
    end
  end

endmodule
