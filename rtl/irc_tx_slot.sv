// Output buffer slot
module irc_tx_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic gclk;

  irc_cg u_cg (
    .clk     (clk),
    .en      (write | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    data_out <= data_in;
  end

endmodule
